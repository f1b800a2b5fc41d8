# scan stitching by location
# Flops are cut into vertical strips of equal count, one chain a strip, and
# each strip is chained from south to north.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST)

# Flops of the core clock come first and those of other clocks (reg_clk at
# the top) last, so a chain crosses between clock trees at most once.
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
  set domain [expr {"clk" in $clocks || ![llength $clocks] ? "clk" : [lindex $clocks 0]}]
  dict lappend domains $domain [list $x $y $inst]
}
set flops [lsort -integer -index 0 [dict get $domains clk]]
dict for {domain members} $domains {
  if {$domain eq "clk"} continue
  puts "scan: [llength $members] flops of $domain at the end of the last chains"
  lappend flops {*}[lsort -integer -index 0 $members]
}
set length [expr {int(ceil(double([llength $flops]) / $chains))}]

# chain order as stitched, one line a chain: port, length, flops from scan_in on
set chain_list [open $::env(STAGE_OUT).chains w]

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first_port + $chain}]

  # scan input port
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$port"]
    $scan_in connect $net
  }

  set strip [lsort -integer -index 1 [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
  set order {}
  foreach flop $strip {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set net [output_net $block [$inst findITerm QN]]
    lappend order [$inst getName]
  }
  puts $chain_list "$port [llength $order] [join $order]"

  # scan output port, which synthesis left on a tie cell, maybe through a buffer
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set port_net [$scan_out getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "NULL" && ![string match TIE* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $port_net
    $scan_out disconnect
    $scan_out connect $net
  }
  puts "scan chain $port: [llength $strip] flops"
}

close $chain_list

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      break
    }
  }
}
