set block [ord::get_db_block]

# spine between the two rows of tiles
set spine_low 0
set spine_high [ord::microns_to_dbu 1e6]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wru_tile"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}
set spine_low [ord::dbu_to_microns $spine_low]
set spine_high [ord::dbu_to_microns $spine_high]

# row and result buses on the west edge at the spine, the rest on the east
# edge about the spine centre, where the port registers are held
set centre [expr {($spine_low + $spine_high) / 2}]
set east_low [expr {$centre - 45}]
set east_high [expr {$centre + 45}]
set west [get_ports {row_* res_*}]
set east [get_ports {spill_* csr_* clk reg_clk test_clk rst_n reg_rst_n test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names $east -region right:$east_low-$east_high
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -exclude top:* -exclude bottom:*
