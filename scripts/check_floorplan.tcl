set level $::env(LEVEL)
set failures 0

# Each failure names its key, which signoff/pending may list as a miss.
proc fail {item text} {
  global failures level
  puts "FAULT check-floorplan-$level-$item: $text"
  incr failures
}

proc pass {text} {
  puts "ok   $text"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set die_xl [$die xMin]
set die_yl [$die yMin]
set die_xh [$die xMax]
set die_yh [$die yMax]
proc um {dbu} { ord::dbu_to_microns $dbu }

# utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
set target [expr {$level eq "wru_tile" ? $::env(TILE_UTILIZATION) : 0.0}]
if {$level eq "wru_tile"} {
  # the floorplan is sized at the target, and repair may add up to 10 points
  if {$utilization < $target - 0.02 || $utilization > $target + 0.10} {
    fail utilization [format "utilization %.3f, target %.2f" $utilization $target]
  } else {
    pass [format "utilization %.3f, target %.2f" $utilization $target]
  }
} else {
  if {$utilization > 0.80} {
    fail utilization [format "utilization %.3f over 0.80" $utilization]
  } else {
    pass [format "utilization %.3f" $utilization]
  }
}

# die shape
set width [um [expr {$die_xh - $die_xl}]]
set height [um [expr {$die_yh - $die_yl}]]
if {$level eq "wru"} {
  if {abs($width / $height - 1.5) > 0.01} {
    fail die-shape [format "die %.1f x %.1f um is no 3:2 rectangle" $width $height]
  } else {
    pass [format "die %.1f x %.1f um" $width $height]
  }
}

# macros
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  incr macros
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {[$box xMin] < $die_xl || [$box yMin] < $die_yl || [$box xMax] > $die_xh || [$box yMax] > $die_yh} {
    fail macro-outside "$name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % 1 != 0 || $y % 1 != 0} {
    fail macro-grid "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER FIXED}} {
    fail macro-fixed "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {$level eq "wru_tile"} {
    if {$orient ni {R0 MY}} {
      fail macro-orientation "$name is turned $orient, not R0 or MY"
    }
  } else {
    set expected [expr {[string match *_n* $name] ? "MX" : "R0"}]
    if {$orient ne $expected} {
      fail macro-orientation "$name is $orient, not $expected"
    }
  }
}

# macro pairs in the tile face each other across a pin channel
if {$level eq "wru_tile"} {
  set facing 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MY"} continue
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      if {![[$other getMaster] isBlock] || [$other getOrient] ne "R0"} continue
      set other_box [$other getBBox]
      set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
      if {[$other_box yMin] == [$box yMin] && abs($gap - $::env(TILE_CHANNEL)) < 0.01} {
        incr facing
      }
    }
  }
  if {$macros != 16 || $facing != 8} {
    fail macro-arrangement "$macros macros with $facing facing pairs, expected 16 and 8"
  } else {
    pass "16 macros in 8 facing pairs, R0 beside MY"
  }
} elseif {$macros != 6} {
  fail macro-arrangement "$macros tiles, expected 6"
} else {
  pass "6 tiles, north MX and south R0"
}

# pin sides
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set side ""
  if {[$box yMax] == $die_yh} { set side north }
  if {[$box yMin] == $die_yl} { set side south }
  if {[$box xMin] == $die_xl} { set side west }
  if {[$box xMax] == $die_xh} { set side east }
  if {$level eq "wru_tile"} {
    set expected north
  } elseif {[regexp {^(row_|res_)} $name]} {
    set expected west
  } else {
    set expected east
  }
  if {$side ne $expected} { lappend wrong "$name ($side)" }
}
if {[llength $wrong]} {
  fail pin-sides "[llength $wrong] pins off their edge, such as [lrange $wrong 0 4]"
} else {
  pass "every signal pin on its edge"
}

# row and result pins at the spine
if {$level eq "wru"} {
  set spine_low $die_yl
  set spine_high $die_yh
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
      set spine_high [expr {min($spine_high, [$box yMin])}]
    }
  }
  set outside 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^(row_|res_)} [$bterm getName]]} continue
    set box [$bterm getBBox]
    if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} { incr outside }
  }
  if {$outside} {
    fail spine-pins "$outside row and result pins outside the spine"
  } else {
    pass "row and result pins at the spine"
  }
}

# TSV keep-out
if {$level eq "wru"} {
  set half_x [expr {($::env(TSV_WIDTH) / 2.0 + $::env(TSV_HALO))}]
  set half_y [expr {($::env(TSV_HEIGHT) / 2.0 + $::env(TSV_HALO))}]
  set centre_x [expr {[um $die_xl] + $::env(TSV_CENTRE) * $width}]
  set centre_y [expr {[um $die_yl] + $height / 2.0}]
  set keepout [list [ord::microns_to_dbu [expr {$centre_x - $half_x}]] [ord::microns_to_dbu [expr {$centre_y - $half_y}]] \
                    [ord::microns_to_dbu [expr {$centre_x + $half_x}]] [ord::microns_to_dbu [expr {$centre_y + $half_y}]]]
  lassign $keepout kxl kyl kxh kyh

  set inside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $kxl && [$box xMin] < $kxh && [$box yMax] > $kyl && [$box yMin] < $kyh} { incr inside }
  }
  if {$inside} { fail tsv-instances "$inside instances inside the TSV keep-out" } else { pass "no instance inside the TSV keep-out" }

  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $kxl && [$box yMin] <= $kyl && [$box xMax] >= $kxh && [$box yMax] >= $kyh} { set covered 1 }
  }
  if {!$covered} { fail tsv-placement-blockage "no placement blockage covers the TSV keep-out" } else { pass "placement blockage over the TSV keep-out" }

  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $kxl && [$box yMin] <= $kyl && [$box xMax] >= $kxh && [$box yMax] >= $kyh} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $layers} { lappend missing $layer }
  }
  if {[llength $missing]} { fail tsv-routing-blockage "no routing blockage on [join $missing {, }] over the TSV keep-out" } else { pass "routing blocked on M1 to M7 over the TSV keep-out" }

  set wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getRoutingLevel] > 7} continue
        if {[$box xMax] > $kxl && [$box xMin] < $kxh && [$box yMax] > $kyl && [$box yMin] < $kyh} { incr wires }
      }
    }
  }
  if {$wires} { fail tsv-supply "$wires supply shapes on M1 to M7 inside the TSV keep-out" } else { pass "no supply shape below M8 inside the TSV keep-out" }
}

# scan chains
# Each chain is traced from its scan_in port, through the buffers that repair
# put in, to the SI pin of each flop and on to its scan_out port.
proc next_in_chain {net port} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$port\]"} { lappend found end }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

set chains [expr {$level eq "wru_tile" ? $::env(TILE_SCAN_CHAINS) : $::env(TOP_SCAN_CHAINS)}]
set first [expr {$level eq "wru_tile" ? 0 : 48}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first + $chain}]
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set length 0
  set ended 0
  while {1} {
    set found [next_in_chain $net $port]
    if {[llength $found] != 1} break
    if {$found eq "end"} {
      set ended 1
      break
    }
    incr length
    set net [[$found findITerm QN] getNet]
  }
  lappend lengths $length
  if {!$ended} {
    fail chain-break "chain $port breaks after $length flops"
  } elseif {$length == 0} {
    fail chain-empty "chain $port holds no flop"
  }
}

# chain length, one line for the level
set limit $::env(SCAN_CHAIN_LIMIT)
set long [lmap length $lengths { expr {$length > $limit ? $length : [continue]} }]
if {[llength $long]} {
  fail chain-length "[llength $long] of $chains chains over $limit flops, the longest [tcl::mathfunc::max {*}$long]"
} else {
  pass "$chains chains within $limit flops"
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr unchained }
}
if {$unchained} { fail unscanned-flops "$unchained flops are not scan flops" }
puts "     chain lengths $lengths"

# routing layers and supply pins
set top_layer [expr {$level eq "wru_tile" ? "M6" : "M7"}]
set settings [expr {$level eq "wru_tile" ? $::env(TILE_LAYERS) : $::env(TOP_LAYERS)}]
if {[lindex [split $settings -] end] ne $top_layer} {
  fail signal-layers "signal layers $settings, top layer must be $top_layer"
} else {
  pass "signal layers $settings"
}
set supply_layers [expr {$level eq "wru_tile" ? {M6} : {M8 M9}}]
set found {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend found [[$box getTechLayer] getName] }
    }
  }
}
set found [lsort -unique $found]
if {![llength $found] || [llength [lmap layer $found { expr {$layer in $supply_layers ? [continue] : $layer} }]]} {
  fail supply-pins "supply pins on {$found}, expected $supply_layers"
} else {
  pass "supply pins on $found"
}
set high {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
        lappend high [$bterm getName]
      }
    }
  }
}
if {[llength $high]} { fail pin-layers "pins above $top_layer: [lrange $high 0 4]" } else { pass "no signal pin above $top_layer" }

puts "END check_floorplan $level: $failures failed"
exit [expr {$failures ? 1 : 0}]
