# Holds a routed level to no router violations and no negative setup or hold
# slack on its extracted parasitics, from the stage reports.
# usage: tclsh scripts/check_routed.tcl LEVEL ROUTE_LOG TIMING_REPORT
lassign $argv level route_log timing_report
set failures 0

# Each failure names its key, which signoff/pending may list as a miss.
proc fail {item text} {
  global failures level
  puts "FAULT check-routed-$level-$item: $text"
  incr failures
}

if {[catch {open $route_log} channel]} {
  puts "routed $level: FAIL cannot read $route_log"
  exit 1
}
set violations ""
foreach line [split [read $channel] \n] {
  regexp {Number of violations = ([0-9]+)} $line -> violations
}
close $channel
if {$violations eq ""} {
  puts "routed $level: FAIL no violation count in $route_log"
  exit 1
}
if {$violations > 0} { fail violations "$violations router violations" }

if {[catch {open $timing_report} channel]} {
  puts "routed $level: FAIL cannot read $timing_report"
  exit 1
}
set text [read $channel]
close $channel
if {![regexp {worst slack max (-?[0-9.]+)} $text -> setup] || ![regexp {worst slack min (-?[0-9.]+)} $text -> hold]} {
  puts "routed $level: FAIL no worst slack in $timing_report"
  exit 1
}
if {$setup < 0} { fail setup "setup slack $setup ps" }
if {$hold < 0} { fail hold "hold slack $hold ps" }

puts "routed $level: $violations router violations, setup $setup ps, hold $hold ps"
puts "END check_routed $level: $failures failed"
exit [expr {$failures ? 1 : 0}]
