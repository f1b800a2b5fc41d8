# SLVT share of the logic cells, per level and over the unit
# Taps, fillers and decaps, the SRAM macros and the tiles are no logic
# cells. The unit counts the tile once for each copy that the top holds.
lassign $argv top_netlist tile_netlist limit

proc count_cells {netlist} {
  set counts {logic 0 slvt 0 tiles 0}
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]} continue
    if {$master in {module input output inout wire assign}} continue
    if {$master eq "wru_tile"} {
      dict incr counts tiles
      continue
    }
    if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    dict incr counts logic
    if {[string match *_SL $master]} { dict incr counts slvt }
  }
  close $channel
  return $counts
}

foreach netlist [list $top_netlist $tile_netlist] {
  if {![file readable $netlist]} {
    puts "SLVT share: FAIL, cannot read $netlist"
    exit 1
  }
}
set top [count_cells $top_netlist]
set tile [count_cells $tile_netlist]
set copies [dict get $top tiles]
if {[dict get $top logic] == 0 || [dict get $tile logic] == 0 || $copies == 0} {
  puts "SLVT share: FAIL, no logic cells or no tile instances found (top $top, tile $tile)"
  exit 1
}

# levels and unit
set unit_logic [expr {[dict get $top logic] + $copies * [dict get $tile logic]}]
set unit_slvt [expr {[dict get $top slvt] + $copies * [dict get $tile slvt]}]
set rows [list \
  [list wru_tile [dict get $tile logic] [dict get $tile slvt]] \
  [list wru [dict get $top logic] [dict get $top slvt]] \
  [list unit $unit_logic $unit_slvt]]

puts [format "%-9s %9s %9s %7s" level cells SLVT share]
set verdict PASS
set figures {}
set faults {}
foreach row $rows {
  lassign $row level logic slvt
  set share [expr {100.0 * $slvt / $logic}]
  set state [expr {$share > $limit ? "over" : "within"}]
  puts [format "%-9s %9d %9d %6.2f%% %s" $level $logic $slvt $share $state]
  if {$state eq "over"} {
    set verdict FAIL
    lappend faults [format "check-levels-slvt-share: %s %.2f%% over %s%%" $level $share $limit]
  }
  lappend figures [format "%s %.2f%%" $level $share]
}
puts "SLVT share: $verdict [join $figures {, }] (limit $limit%, unit = $copies tiles + top)"
foreach fault $faults {
  puts "FAULT $fault"
}
puts "END SLVT share: [llength $faults] failed"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
