lassign $argv source target
set in [open $source]
set out [open $target w]
set turned 0
while {[gets $in line] >= 0} {
  if {!$turned && [regsub {^(\s+- \S+ fakeram\S* .*\+ (FIXED|FIRM|PLACED) \( -?[0-9]+ -?[0-9]+ \)) (N|FN)( ;)?$} $line {\1 S\4} line]} {
    set turned 1
  }
  puts $out $line
}
close $in
close $out
if {!$turned} {
  puts stderr "no macro found in $source"
  exit 2
}
