# copy of a netlist with every second low-Vt cell turned to its SLVT twin
lassign $argv source target
set in [open $source]
set out [open $target w]
set seen 0
set turned 0
while {[gets $in line] >= 0} {
  if {[regexp {^(\s*[A-Za-z0-9_]+_ASAP7_75t_)L(\s+\S+\s*\(.*)$} $line -> head tail]} {
    if {[incr seen] % 2 == 0} {
      set line ${head}SL$tail
      incr turned
    }
  }
  puts $out $line
}
close $in
close $out
if {!$turned} {
  puts stderr "no low-Vt cell found in $source"
  exit 2
}
puts "$turned of $seen low-Vt cells turned to SLVT"
