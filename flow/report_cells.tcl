# cell counts by unit and threshold voltage
set block [ord::get_db_block]
set total 0
set slvt 0
set flops 0
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  incr total
  if {[string match *_SL $name]} { incr slvt }
  if {[string match SDF* $name] || [string match DFF* $name]} { incr flops }
  set parts [split [$inst getName] .]
  set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(logic)"}]
  if {[string match u_engine_* $unit] && [llength $parts] > 2} { set unit [join [lrange $parts 0 1] .] }
  regsub {^u_collar_[0-9]+$} $unit u_collar_* unit
  dict incr units $unit
}
set report [open $cells_report w]
puts $report [format "cells %d, flops %d, SLVT %d (%.1f%%)" $total $flops $slvt [expr {100.0 * $slvt / max($total, 1)}]]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts $report [format "  %-28s %7d" $unit $count]
}
close $report
