set block [ord::get_db_block]
set utilization $::env(TILE_UTILIZATION)
set channel $::env(TILE_CHANNEL)

# area of cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# macro sizes
set ring_master [[ord::get_db] findMaster fakeram_256x128]
set peer_master [[ord::get_db] findMaster fakeram7_256x32]
set ring_width [ord::dbu_to_microns [$ring_master getWidth]]
set ring_height [ord::dbu_to_microns [$ring_master getHeight]]
set peer_width [ord::dbu_to_microns [$peer_master getWidth]]
set peer_height [ord::dbu_to_microns [$peer_master getHeight]]

# Stacked peer-end macros keep a gap between them, since their pins at the
# abutting corners break the M4 end-of-line rules.
set peer_upper [expr {ceil(($peer_height + 1.0) / 0.27) * 0.27}]

# outline
# Each engine has two pairs of ring banks and one pair of stacked peer-end
# columns, each pair facing a pin channel. The band of both engines plus a
# middle gap wide enough for tapped rows sets the least width.
set pair_ring [expr {2 * $ring_width + $channel}]
set pair_peer [expr {2 * $peer_width + $channel}]
set band_width [expr {2 * (2 * $pair_ring + $pair_peer)}]
set least_width [expr {$band_width + 20.0}]
set area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {max($least_width, sqrt($area * $::env(TILE_ASPECT)))}]
set width [expr {ceil($width / 0.432) * 0.432}]
set height [expr {ceil($area / $width / 2.16) * 2.16}]
puts [format "tile: cells %.0f um2, macros %.0f um2, outline %.3f x %.3f um" $cell_area $macro_area $width $height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros by engine
# The collar number gives engine and bank (engine x 8 + bank, banks 4 to 7
# are the peer-end store).
set ring {}
set peer {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram_256x128 fakeram7_256x32}} continue
  if {![regexp {u_collar_([0-9]+)\.} [$inst getName] -> collar]} {
    error "macro [$inst getName] is in no collar"
  }
  set engine [expr {$collar / 8}]
  dict lappend [expr {$collar % 8 < 4 ? "ring" : "peer"}] $engine [list $collar [$inst getName]]
}

proc place_pair {west east x width channel} {
  foreach {name y} $west {
    place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
  }
  foreach {name y} $east {
    place_macro -macro_name $name -location [list [expr {$x + $width + $channel}] $y] -orientation R0 -exact
  }
}

# engine 0 from the west edge, engine 1 from the east edge, peer-end columns
# nearest the middle of the tile
foreach engine {0 1} {
  set rings [lmap item [lsort -integer -index 0 [dict get $ring $engine]] { lindex $item 1 }]
  set peers [lmap item [lsort -integer -index 0 [dict get $peer $engine]] { lindex $item 1 }]
  set pairs [list \
    [list $ring_width [list [lindex $rings 0] 0.0] [list [lindex $rings 1] 0.0]] \
    [list $ring_width [list [lindex $rings 2] 0.0] [list [lindex $rings 3] 0.0]] \
    [list $peer_width [list [lindex $peers 0] 0.0 [lindex $peers 1] $peer_upper] [list [lindex $peers 2] 0.0 [lindex $peers 3] $peer_upper]]]
  set x [expr {$engine == 0 ? 0.0 : $width}]
  foreach pair $pairs {
    lassign $pair macro_width west east
    set span [expr {2 * $macro_width + $channel}]
    if {$engine == 1} { set x [expr {$x - $span}] }
    place_pair $west $east $x $macro_width $channel
    if {$engine == 0} { set x [expr {$x + $span}] }
  }
}
