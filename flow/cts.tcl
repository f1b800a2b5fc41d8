source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_IN).odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/timing.tcl
set reports $::env(STAGE_OUT)
set block [ord::get_db_block]

# SRAM clock pins
# The SRAMs are taken off the register tree and hung on a branch of their own
# once it is built, so the tree builder neither balances them against the
# registers nor mixes them into register clusters. Tiles at the top stay on
# the tree, which balances them by the latency that their views give.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(SRAM_CELLS)} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "clk"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $macro_pins]"

# register tree
# A level may name the tree's cells. Left to choose, the tree builder took
# LVT buffers at the top in one run and SLVT in another, and the LVT tree ended
# 126 ps later, which port budgets pay for with the derate of the whole tree.
set tree_cells {}
if {[info exists ::env(CLOCK_TREE_CELLS)]} {
  set tree_cells [list -buf_list $::env(CLOCK_TREE_CELLS)]
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -max_skew $::env(CTS_MAX_SKEW) {*}$tree_cells
set_propagated_clock [all_clocks]

# Port delays count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# clock port buffers
# A clock port whose net reaches other cells than clock buffers gets a buffer
# at its pin, which drives all that the port drove: the tree builder starts
# below the top's test-clock multiplexers, so clk and reg_clk went straight
# into them (run 7: sign-off's electrical check found both with no buffer).
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if {$port eq ""} continue
    set name [get_full_name $port]
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set others 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $load]]]
      if {![regexp {^(BUF|INV|HB)} $cell]} { incr others }
    }
    if {!$others} continue
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_PORT_BUFFER) -net $net -location [list $x $y] \
      -buffer_name ${name}_port -net_name ${name}_port]
    set_dont_touch $buffer
    puts "$name: port buffer [$buffer getName] at $x $y, ahead of $others cells that are not clock buffers"
  }
}

# SRAM branch
# The SRAMs get a tree of their own from the clock port, built after the
# register tree, so their clock pins lead the collar registers. Delay buffers
# then go ahead of the register tree's root, or of the branch, until the
# latest SRAM clock pin leads the registers' mean latency by the advance at
# the slow corner, and by no more than the advance plus its window.
proc late_clock_arrivals {pins corner} {
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $late
  }
  return [lsort -real $arrivals]
}

if {[llength $macro_pins]} {
  set pins {}
  foreach pin $macro_pins {
    lassign $pin iterm net_name
    $iterm connect [$block findNet $net_name]
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set sram_root [insert_buffer -buffer_cell $::env(MACRO_CLOCK_ROOT) -load_pins $pins \
    -buffer_name sram_clock_root -net_name sram_clock]
  set sram_net [[[$sram_root findITerm Y] getNet] getName]
  clock_tree_synthesis -clk_nets $sram_net -sink_clustering_size 2 -max_skew $::env(CTS_MAX_SKEW)
  set_propagated_clock [all_clocks]

  set branch {}
  set register_stage [get_pins clkbuf_0_*/A]
  set sram_stage [get_pins [$sram_root getName]/A]
  for {set stages 0} {$stages < 16} {incr stages} {
    estimate_parasitics -placement
    set advance [expr {[mean_clock_arrival clk ss] - [lindex [late_clock_arrivals $pins ss] end]}]
    puts [format "SRAM clock advance %.1f ps at ss" $advance]
    if {$advance < $::env(MACRO_CLOCK_ADVANCE)} {
      set stage [insert_buffer -buffer_cell $::env(MACRO_CLOCK_DELAY) -load_pins $register_stage \
        -buffer_name register_clock_delay -net_name register_clock_delay]
      set register_stage [get_pins [$stage getName]/A]
    } elseif {$advance > $::env(MACRO_CLOCK_ADVANCE) + $::env(MACRO_CLOCK_WINDOW)} {
      set stage [insert_buffer -buffer_cell $::env(MACRO_CLOCK_DELAY) -load_pins $sram_stage \
        -buffer_name sram_clock_delay -net_name sram_clock_delay]
      set sram_stage [get_pins [$stage getName]/A]
    } else {
      break
    }
    lappend branch $stage
  }
  if {[llength $branch]} { set_dont_touch $branch }
  detailed_placement
}

# register clock balance
# reg_clk is divided from the core clock outside the unit and its paths to
# and from the core domain are timed as synchronous, so its tree is delayed
# at its root until its registers' mean latency matches the core clock's,
# taken over the slow and the fast corner together, since the delay buffers
# and the tree's wires do not scale alike between corners. The core tree is the longer one at the top, because the
# tiles' own trees must start early enough to land on the top's registers.
# The delay goes below the clock multiplexer that selects test_clk, so that
# the register tree keeps it in the test modes too, where test_clk drives
# both trees (run 6: shift hold -418.6 ps at sign-off's slow corner, with the
# delay ahead of the multiplexer). The multiplexer is the first cell on the
# way from the port that test_clk also reaches within a few cells; the delay
# drives that cell's loads.
proc cells_after {port levels} {
  set found {}
  set pins [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
  for {set level 0} {$level < $levels && [llength $pins]} {incr level} {
    set next {}
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[info exists seen($name)]} continue
      set seen($name) 1
      lappend found $name
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net eq ""} continue
        lappend next {*}[get_pins -of_objects $net -filter "direction == input"]
      }
    }
    set pins $next
  }
  return $found
}

proc clock_select_loads {port select_port} {
  set reached [cells_after $select_port 6]
  set pins [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
  for {set depth 0} {$depth < 16 && [llength $pins]} {incr depth} {
    # the tree builder may have buffered the port's net up to the multiplexer,
    # which can take the clock on several pins (an OA222)
    set names {}
    foreach load_cell [get_cells -of_objects $pins] { lappend names [get_full_name $load_cell] }
    set names [lsort -unique $names]
    set muxes {}
    foreach name $names { if {$name in $reached} { lappend muxes $name } }
    if {[llength $muxes] > 1} {
      error "$port: $select_port reaches [llength $muxes] cells on the way from the port: $muxes"
    }
    set next {}
    foreach name $names {
      set cell [get_cells $name]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
      if {$name in $muxes} {
        puts "$port: clock multiplexer $name ([get_name [get_lib_cells -of_objects $cell]]), [llength $loads] loads"
        return $loads
      }
      lappend next {*}$loads
    }
    set pins $next
  }
  error "$port: $select_port reaches no cell within 16 cells of the port"
}

foreach clock [get_clocks -quiet reg_clk] {
  set name [get_name $clock]
  set stage [clock_select_loads $name test_clk]
  set stages 0
  set balance {}
  while {$stages < 64} {
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival $name ss]}]
    set fast_gap [expr {[mean_clock_arrival clk ff] - [mean_clock_arrival $name ff]}]
    if {$gap + $fast_gap < 0} break
    incr stages
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_BALANCE_DELAY) -load_pins $stage \
      -buffer_name ${name}_balance -net_name ${name}_balance]
    lappend balance $buffer
    set stage [get_pins [$buffer getName]/A]
  }
  if {[llength $balance]} { set_dont_touch $balance }
  puts [format "%s: %d balance stages, %.1f ps behind clk at ss, %.1f ps at ff" $name $stages $gap $fast_gap]
}
detailed_placement

# repair with the tree in
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_worst_slack -max > $reports.timing.txt
report_tns >> $reports.timing.txt
report_worst_slack -min >> $reports.timing.txt
report_tns -min >> $reports.timing.txt
report_checks -path_delay max -corner ss -group_path_count 10 -format end >> $reports.timing.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format end >> $reports.timing.txt
report_checks -path_delay max -corner ss -group_path_count 6 > $reports.paths.txt
report_checks -path_delay min -corner ff -group_path_count 6 >> $reports.paths.txt
report_clock_skew -corner ss > $reports.clock.txt
report_clock_skew -corner ff >> $reports.clock.txt
source $::env(FLOW_DIR)/report_clock.tcl
set cells_report $reports.cells.txt
source $::env(FLOW_DIR)/report_cells.tcl

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
