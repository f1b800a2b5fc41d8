set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster wru_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set channel $::env(TOP_CHANNEL)
set keepout_width [expr {$::env(TSV_WIDTH) + 2 * $::env(TSV_HALO)}]
set keepout_height [expr {$::env(TSV_HEIGHT) + 2 * $::env(TSV_HALO)}]

# tile port bits by interface
set bits {}
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {![regexp {^([a-z]+)_} [$mterm getName] -> prefix]} continue
  dict incr bits $prefix
}
puts "tile port bits: $bits"

# spine height
# The field lies in the middle tile column, west of its centre, so the two
# east columns of each row are fed across it from the west end (the row
# broadcast and configuration once a corridor, results and credits for each
# tile), and the west column reaches the spill port and the registers at the
# east end across it. Each corridor carries one row of tiles. Horizontal
# tracks on M4 and M6 give 36.5 a micron, of which 60% is taken for buses.
set broadcast [expr {[dict get $bits dist] - 9 + [dict get $bits cfg]}]
set per_east_tile [expr {[dict get $bits merge] + 9}]
set per_west_tile [expr {[dict get $bits spill] + [dict get $bits bist]}]
set crossing [expr {$broadcast + 2 * $per_east_tile + $per_west_tile}]
set tracks_per_um [expr {1 / 0.048 + 1 / 0.064}]
set corridor [expr {$crossing / (0.6 * $tracks_per_um)}]
set least_spine [expr {$keepout_height + 2 * $corridor}]
puts [format "spine: %d wires cross the field in each corridor, corridor %.1f um, least spine %.1f um" \
  $crossing $corridor $least_spine]

# die
# The tile rows set the width, with room at both ends for the distributor,
# merger, spill port and registers, and the 3:2 outline then sets the height.
# The spine takes what the tiles leave, which must not be less than derived.
set margin 5.0
set least_end 40.0
set width [expr {3 * $tile_width + 2 * $channel + 2 * $least_end}]
set height [expr {max($width / 1.5, 2 * $tile_height + $least_spine + 2 * $margin)}]
set height [expr {ceil($height / 2.16) * 2.16}]
set width [expr {$height * 1.5}]
set spine [expr {$height - 2 * $tile_height - 2 * $margin}]
puts [format "die %.3f x %.3f um, spine %.1f um" $width $height $spine]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# tiles
# South tiles are drawn with their ports north (R0), north tiles are mirrored
# (MX) so that every tile faces the spine.
set west [expr {floor(($width - 3 * $tile_width - 2 * $channel) / 2 / 0.432) * 0.432}]
set south_y [expr {ceil($margin / 2.16) * 2.16}]
set north_y [expr {floor(($height - $margin - $tile_height) / 2.16) * 2.16}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wru_tile"} continue
  if {![regexp {u_tile_([ns])([0-2])$} [$inst getName] -> row column]} {
    error "tile [$inst getName] has no row and column"
  }
  set x [expr {$west + $column * ($tile_width + $channel)}]
  set x [expr {round($x / 0.432) * 0.432}]
  if {$row eq "s"} {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX -exact
  }
}

# TSV keep-out
# Cells are kept out by a placement blockage and by cutting the rows, so no
# rail runs there, and M1 to M7 by routing blockages. M8 and M9 stay free for
# the grid.
set centre_x [expr {$::env(TSV_CENTRE) * $width}]
set centre_y [expr {$height / 2}]
set keepout [list [expr {$centre_x - $keepout_width / 2}] [expr {$centre_y - $keepout_height / 2}] \
                  [expr {$centre_x + $keepout_width / 2}] [expr {$centre_y + $keepout_height / 2}]]
create_blockage -region $keepout
lassign [lmap value $keepout { ord::microns_to_dbu $value }] xl yl xh yh
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $xl $yl $xh $yh
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $yl || [$box yMin] >= $yh || [$box xMax] <= $xl || [$box xMin] >= $xh} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] x y
  set last [expr {[$box xMax]}]
  odb::dbRow_destroy $row
  set west_sites [expr {($xl - $x) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_width
  }
  set east_x [expr {$x + int(ceil(double($xh - $x) / $site_width)) * $site_width}]
  set east_sites [expr {($last - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_width
  }
}

# port register regions
# The spill port's AXI4 registers, the first stage of each reset pipeline and
# the clock muxes are held at the east edge about the spine centre, near their
# pins, and the logic between them and the spine follows by wire length. Left
# free, the placer drew the spill port halfway along the spine, and its port
# inputs then spent about 180 ps in wire. Whole units held at either end fared
# worse: their registers piled up on the region edge nearest the tiles, and
# the distributor's issue loop, which spans its input registers and the
# spine, grew longer than a cycle when its input registers were held west.
set port_half 70.0

proc port_region {block name xl xh yl yh} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $xl] [ord::microns_to_dbu $yl] \
    [ord::microns_to_dbu $xh] [ord::microns_to_dbu $yh]
  return $region
}

set port_low [expr {$centre_y - $port_half}]
set port_high [expr {$centre_y + $port_half}]
set east_port [port_region $block east_port [expr {$width - 100.0}] $width $port_low $port_high]
set east_edge [port_region $block east_edge [expr {$width - 40.0}] $width $port_low $port_high]

# the two strobe registers drive every wstrb pin through one multiplexer, so they stand right at the edge
set spill_port_registers {aw_issued aw_waiting aw_pin_issued aw_pin_waiting awid awaddr awlen
  ar_issued ar_waiting ar_pin_issued ar_pin_waiting arid araddr arlen writes_accepted reads_accepted
  w_busy_filled w_busy_waiting w_pin_filled w_pin_waiting w_held w_head_base w_head_flip w_entry w_entry_last
  bready rready responses_ready b_valid b_id b_resp r_valid r_id r_data r_resp r_last
  writes_outstanding reads_outstanding channel_rst_n drain_rst_n}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_spill_port.w_entry_strobe*} $name]} {
    $east_edge addInst $inst
  } elseif {([regexp {^u_spill_port\.([a-z_]+)} $name -> register] && $register in $spill_port_registers)
      || [regexp {^u_reset_[a-z]+\.stage_q\\?\[0\\?\]} $name]} {
    $east_port addInst $inst
  }
}

# the clock muxes are the cells that test_clk reaches
foreach iterm [[$block findNet test_clk] getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    $east_port addInst $inst
  }
}
foreach region [list $east_port $east_edge] {
  puts "region [$region getName]: [llength [$region getRegionInsts]] instances"
}
