# copy of a sources file that keeps only the feed points whose y lies
# between two bounds (um)
lassign $argv source target low high
set in [open $source]
set out [open $target w]
set kept 0
set dropped 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*\[\s*"\w+"\s*,\s*[-0-9.]+\s*,\s*([-0-9.]+)\s*\],?$} $line -> y]} {
    if {$y < $low || $y > $high} {
      incr dropped
      continue
    }
    incr kept
  }
  puts $out $line
}
close $in
close $out
if {!$kept || !$dropped} {
  puts stderr "$source: $kept points kept, $dropped dropped"
  exit 2
}
puts "$kept feed points kept, $dropped dropped"
