source $::env(SCRIPTS_DIR)/flat_load.tcl

# setup at the slow corner, hold at both
set sides [expr {$::env(CORNER) eq "ss" ? {max min} : {min}}]
set names {max setup min hold}
set report [open $::env(REPORT).rpt w]
puts $report "$::env(SESSION), parasitics $parasitics"
set figures {}
set faults {}
set verdict PASS

foreach side $sides {
  set check [dict get $names $side]
  with_output_to_variable text [list report_worst_slack -$side -digits 2]
  if {![regexp {worst slack \S+ (\S+)} $text -> worst]} {
    result FAIL "$::env(SESSION): no $check slack in \"$text\""
    exit 1
  }
  with_output_to_variable text [list report_tns -$side -digits 2]
  if {![regexp {tns \S+ (\S+)} $text -> tns]} {
    result FAIL "$::env(SESSION): no $check TNS in \"$text\""
    exit 1
  }
  set failing [sta::endpoint_violation_count $side]
  puts $report "\n$check: worst slack $worst ps, TNS $tns ps, $failing failing endpoints"

  # worst paths and the levels they touch
  set crossing {}
  puts $report "slack (ps)  levels  startpoint -> endpoint"
  set ends [find_timing_paths -path_delay $side -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 $::env(PATH_COUNT)-1] {
    set levels {}
    foreach point [get_property $end points] {
      set level [level_of [get_full_name [get_property $point pin]]]
      if {$level ni $levels} { lappend levels $level }
    }
    set start [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [get_property $end endpoint]]
    puts $report [format "%10.1f  %s  %s -> %s" [get_property $end slack] [join $levels ,] $start $endpoint]
    if {$crossing eq ""} { set crossing [expr {[llength $levels] > 1 ? "crosses [join $levels ,]" : "inside $levels"}] }
  }
  puts $report ""
  with_output_to_variable text [list report_checks -path_delay $side -group_path_count 2 -digits 1 -fields {input_pin fanout}]
  puts $report $text

  if {$worst < 0} {
    set verdict FAIL
    lappend faults "check-levels-$::env(MODE)-$check: $::env(SESSION) $check WNS $worst ps, TNS $tns ps, $failing ends, worst path $crossing"
  }
  lappend figures "$check WNS $worst ps TNS $tns ps ($failing ends, worst path $crossing)"
}
close $report

result $verdict "$::env(SESSION): [join $figures {; }]" $faults
exit [expr {$verdict eq "PASS" ? 0 : 1}]
