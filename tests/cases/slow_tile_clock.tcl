# copy of a SPEF file with extra resistance (ohm) on one net, spread evenly
# over the resistors of that net
lassign $argv source target net_name extra

set in [open $source]
set lines [split [read $in] \n]
close $in

# units and the net's index in the name map
set ohms 1.0
set index $net_name
foreach line $lines {
  if {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
    set ohms [expr {$scale * [dict get {OHM 1.0 KOHM 1e3} [string toupper $unit]]}]
  }
  if {[regexp {^\*(\d+)\s+(\S+)$} $line -> number name] && $name eq $net_name} {
    set index *$number
  }
}

# resistors of the net
set in_net 0
set in_res 0
set resistors {}
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} { set in_net [expr {$name eq $index}] }
  if {!$in_net} continue
  if {[string match {\*RES*} $line]} { set in_res 1 }
  if {[string match {\*END*} $line]} {
    set in_net 0
    set in_res 0
  }
  if {$in_res && [regexp {^\d+\s+\S+\s+\S+\s+\S+$} $line]} { lappend resistors $i }
}
if {![llength $resistors]} {
  puts stderr "no resistor on net $net_name in $source"
  exit 2
}

set step [expr {$extra / $ohms / [llength $resistors]}]
foreach i $resistors {
  lassign [lindex $lines $i] number from to value
  lset lines $i "$number $from $to [expr {$value + $step}]"
}
set out [open $target w]
puts -nonewline $out [join $lines \n]
close $out
puts "$extra ohm added over [llength $resistors] resistors of $net_name"
