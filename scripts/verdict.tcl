# one line from the results of several sessions
# It passes only when every session wrote its result and every result passed.
set name [lindex $argv 0]
set figures {}
set failures {}
foreach summary [lrange $argv 1 end] {
  if {![file readable $summary]} {
    lappend failures "no result in $summary, see [file rootname $summary].log"
    continue
  }
  set channel [open $summary]
  set line [string trim [gets $channel]]
  close $channel
  if {![regexp {^(PASS|FAIL) (.+)$} $line -> result text]} {
    lappend failures "unreadable result in $summary"
  } elseif {$result eq "FAIL"} {
    lappend failures $text
  } else {
    lappend figures $text
  }
}

if {[llength $failures]} {
  puts "$name: FAIL [join $failures { | }]"
  exit 1
}
puts "$name: PASS [join $figures { | }]"
