# one line from the results of several sessions
# It passes only when every session wrote its result and every result passed.
# The failures that the sessions name by key follow it, and a failed session
# that names none counts as one failure with no key.
set name [lindex $argv 0]
set figures {}
set failures {}
set faults {}
set count 0
foreach summary [lrange $argv 1 end] {
  if {![file readable $summary]} {
    lappend failures "no result in $summary, see [file rootname $summary].log"
    incr count
    continue
  }
  set channel [open $summary]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set keyed [lsearch -all -inline -regexp [lrange $lines 1 end] {^FAULT [^\s:]+: \S}]
  if {![regexp {^(PASS|FAIL) (.+)$} [lindex $lines 0] -> result text]} {
    lappend failures "unreadable result in $summary"
    incr count
  } elseif {[llength $keyed] != [llength [lrange $lines 1 end]] || ($result eq "PASS" && [llength $keyed])} {
    lappend failures "unreadable failure lines in $summary"
    incr count
  } elseif {$result eq "FAIL"} {
    lappend failures $text
    set faults [concat $faults $keyed]
    incr count [expr {[llength $keyed] ? [llength $keyed] : 1}]
  } else {
    lappend figures $text
  }
}

if {[llength $failures]} {
  puts "$name: FAIL [join $failures { | }]"
  foreach fault $faults {
    puts $fault
  }
  puts "END $name: $count failed"
  exit 1
}
puts "$name: PASS [join $figures { | }]"
puts "END $name: 0 failed"
