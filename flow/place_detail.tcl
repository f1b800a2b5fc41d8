source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_IN).odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/timing.tcl
set reports $::env(STAGE_OUT)

# The floorplan's port regions hold the port registers near their pins
# through global placement and are then taken away. The legalizer keeps every
# cell that is not in a region out of it, and the east pins lie inside the
# region, so the port buffers, the repair buffers and the clock buffers of
# the port registers were legalized along the region's north and south edges,
# 70 um from the pins (run 7 at global route: spill_wstrb[28] crossed the
# region three times, -472 ps, and the spill port's registers were clocked
# 100 ps after the core's mean).
set block [ord::get_db_block]
foreach region [$block getRegions] {
  puts "region [$region getName] taken away after global placement ([llength [$region getRegionInsts]] instances)"
  odb::dbRegion_destroy $region
}

# a buffer on every data input, placed at its pin, so that no port drives
# logic inside the block directly (clock inputs keep their trees)
buffer_ports -inputs

# Each data input now drives one buffer, which is kept from here on. The
# repair below would otherwise take out a buffer that global placement had
# put on a port's net and that buffer_ports had therefore passed over, and
# leave the port driving logic (run 7: 194 inputs of the top, row_id[109]
# among them). The buffer itself is held, not the port's net, so that the
# repair may still buffer and size what follows it (run 8: with the nets held
# instead, the top's worst placed path ran through such a net).
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set held 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1} {
    puts "port $name: [llength $loads] loads, no single buffer to keep"
    continue
  }
  set buffer [get_cells -of_objects $loads]
  set cell [get_name [get_lib_cells -of_objects $buffer]]
  if {![regexp {^(BUF|HB)} $cell]} {
    puts "port $name: drives $cell, no buffer to keep"
    continue
  }
  set_dont_touch $buffer
  incr held
}
puts "input port buffers kept: $held"

# electrical repair, which also builds the scan_en buffer tree
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair before the clock tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# placed timing
estimate_parasitics -placement
report_worst_slack -max > $reports.timing.txt
report_tns >> $reports.timing.txt
report_checks -path_delay max -group_path_count 20 -format end >> $reports.timing.txt
report_checks -path_delay max -fields {fanout cap slew} >> $reports.timing.txt
report_checks -path_delay max -group_path_count 12 > $reports.paths.txt
report_design_area > $reports.area.txt
set cells_report $reports.cells.txt
source $::env(FLOW_DIR)/report_cells.tcl
report_check_types -max_slew -max_capacitance -max_fanout > $reports.electrical.txt

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
