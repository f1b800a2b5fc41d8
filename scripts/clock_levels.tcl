source $::env(SCRIPTS_DIR)/flat_load.tcl

set clock [get_clocks $::env(CLOCK)]
set clock_name [get_name $clock]
set edge [$clock time rise]

# early and late latency (ps) of a register clock pin, from the rising clock
# edge; empty where the tree inverts the clock
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $::clock_name} continue
      lappend found [expr {([$path arrival] - $::edge) * 1e12}]
    }
    $paths finish
    if {![llength $found]} { return {} }
    lappend times [tcl::mathfunc::$side {*}$found]
  }
  return $times
}

# insertion delay of every register of the clock
# The SRAM macros are left out, because their clock pins are advanced on
# purpose.
set groups [concat top $::env(TILE_INSTANCES)]
foreach group $groups {
  dict set stats $group {}
}
set unclocked 0
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set instance [$pin instance]
  if {[string match fakeram* [get_property $instance ref_name]]} continue
  set times [latency $pin]
  if {![llength $times]} {
    incr unclocked
    continue
  }
  set name [get_full_name $instance]
  lassign $times early late
  set middle [expr {($early + $late) / 2}]
  dict set register $name $middle
  dict lappend stats [level_of $name] [list $early $late $middle]
}

set report [open $::env(REPORT).rpt w]
puts $report "$::env(SESSION), clock $clock_name, parasitics $parasitics, $unclocked registers with no rising clock left out"
puts $report "insertion delay (ps), midway between early and late"
puts $report [format "%-10s %7s %8s %8s %8s %8s %8s %9s" level registers min mean max early late "mean-top"]
foreach group $groups {
  set rows [dict get $stats $group]
  if {![llength $rows]} {
    close $report
    result FAIL "$::env(SESSION): no registers of $clock_name in $group"
    exit 1
  }
  set middles [lmap row $rows { lindex $row 2 }]
  set count [llength $rows]
  dict set mean $group [expr {[tcl::mathop::+ {*}$middles] / $count}]
  dict set minimum $group [tcl::mathfunc::min {*}$middles]
  dict set maximum $group [tcl::mathfunc::max {*}$middles]
  dict set early_mean $group [expr {[tcl::mathop::+ {*}[lmap row $rows { lindex $row 0 }]] / $count}]
  dict set late_mean $group [expr {[tcl::mathop::+ {*}[lmap row $rows { lindex $row 1 }]] / $count}]
  dict set count_of $group $count
}
foreach group $groups {
  set offset [expr {[dict get $mean $group] - [dict get $mean top]}]
  puts $report [format "%-10s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %+9.1f" $group [dict get $count_of $group] \
    [dict get $minimum $group] [dict get $mean $group] [dict get $maximum $group] \
    [dict get $early_mean $group] [dict get $late_mean $group] $offset]
}

# skew on paths across the tile ports
# The skew of a path is the capture register's insertion delay less the
# launch register's, each midway between early and late. Paths between
# registers of other clocks or with a port or macro at one end are left out.
set ports {}
foreach instance $::env(TILE_INSTANCES) {
  set ports [concat $ports [get_pins $instance/*]]
}
set ends [find_timing_paths -through $ports -path_delay max -endpoint_path_count $::env(PATHS_PER_END) -group_path_count 1000000]
set crossing 0
set worst_skew {}
set worst_pair {}
foreach end $ends {
  set launch [get_full_name [[get_property $end startpoint] instance]]
  set capture [get_full_name [[get_property $end endpoint] instance]]
  if {![dict exists $register $launch] || ![dict exists $register $capture]} continue
  incr crossing
  set skew [expr {[dict get $register $capture] - [dict get $register $launch]}]
  foreach level [lsort -unique [list [level_of $launch] [level_of $capture]]] {
    if {$level eq "top"} continue
    if {![dict exists $worst_skew $level] || abs($skew) > abs([dict get $worst_skew $level])} {
      dict set worst_skew $level $skew
      dict set worst_pair $level "$launch -> $capture"
    }
  }
}
foreach instance $::env(TILE_INSTANCES) {
  if {![dict exists $worst_skew $instance]} {
    close $report
    result FAIL "$::env(SESSION): no register-to-register path of $clock_name found across the ports of $instance"
    exit 1
  }
}
puts $report "\n$crossing paths across the tile ports"
puts $report "worst skew (ps), capture less launch, per tile"
foreach instance $::env(TILE_INSTANCES) {
  puts $report [format "%-10s %+8.1f  %s" $instance [dict get $worst_skew $instance] [dict get $worst_pair $instance]]
}
close $report

# limits
# Every tile over a limit is named, else the worst one.
proc judge {values limit label} {
  set over {}
  set worst ""
  dict for {instance value} $values {
    if {$limit ne "" && abs($value) > $limit} { lappend over [format "%s %s %+.1f ps over %s ps" $instance $label $value $limit] }
    if {$worst eq "" || abs($value) > abs([dict get $values $worst])} { set worst $instance }
  }
  if {[llength $over]} { return [list FAIL [join $over {, }]] }
  set text [format "%s %s %+.1f ps" $worst $label [dict get $values $worst]]
  if {$limit ne ""} { append text " within $limit ps" }
  return [list PASS $text]
}

set offsets {}
foreach instance $::env(TILE_INSTANCES) {
  dict set offsets $instance [expr {[dict get $mean $instance] - [dict get $mean top]}]
}
lassign [judge $offsets $::env(MEAN_LIMIT) mean] mean_verdict mean_text
lassign [judge $worst_skew $::env(SKEW_LIMIT) skew] skew_verdict skew_text
set verdict [expr {"FAIL" in [list $mean_verdict $skew_verdict] ? "FAIL" : "PASS"}]
set faults {}
if {$mean_verdict eq "FAIL"} { lappend faults "check-levels-clock-mean: $::env(SESSION) $mean_text" }
if {$skew_verdict eq "FAIL"} { lappend faults "check-levels-clock-skew: $::env(SESSION) $skew_text" }
set figures [list [format "top mean %.1f ps" [dict get $mean top]] $mean_text $skew_text]
result $verdict "$::env(SESSION): [join $figures {, }]" $faults
exit [expr {$verdict eq "PASS" ? 0 : 1}]
