# flat design of one mode at one corner
# The tile netlist is linked under every tile instance of the top, so paths
# inside the tiles and across their ports are timed in one graph. Each
# session loads a single corner, because a session with several corners
# mixes their clock latencies in the port delays of the SDC.

set summary $::env(REPORT).summary
file delete -force $summary

# The first line of the summary is the verdict, and each failure follows on
# a line of its own that names its key.
proc result {verdict text {faults {}}} {
  set channel [open $::summary w]
  puts $channel "$verdict $text"
  foreach fault $faults {
    puts $channel "FAULT $fault"
  }
  close $channel
  puts "$verdict $text"
}

set inputs [concat $::env(CORNER_LIBS) $::env(TOP_NETLIST) $::env(TILE_NETLIST) $::env(MODE_SDC) \
  $::env(TOP_SPEF) $::env(TILE_SPEF)]
foreach instance $::env(TILE_INSTANCES) {
  if {[info exists ::env(TILE_SPEF_$instance)]} { lappend inputs $::env(TILE_SPEF_$instance) }
}
foreach file $inputs {
  if {![file readable $file]} {
    result FAIL "$::env(SESSION): cannot read $file"
    exit 1
  }
}

# libraries and netlists
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes wru]} {
  result FAIL "$::env(SESSION): the netlists do not link"
  exit 1
}
foreach instance $::env(TILE_INSTANCES) {
  if {[get_cells -quiet $instance] eq ""} {
    result FAIL "$::env(SESSION): no tile instance $instance"
    exit 1
  }
}

# parasitics
# Without SPEF files the wires count as ideal, which only serves a trial of
# the scripts on placed netlists.
set parasitics [expr {$::env(TOP_SPEF) ne "" ? "extracted" : "none"}]
if {$parasitics eq "extracted"} {
  read_spef $::env(TOP_SPEF)
  foreach instance $::env(TILE_INSTANCES) {
    set spef $::env(TILE_SPEF)
    if {[info exists ::env(TILE_SPEF_$instance)]} { set spef $::env(TILE_SPEF_$instance) }
    read_spef -path $instance $spef
  }

  # Drivers of unloaded outputs and tie cells have no parasitics. A file
  # that misses its instance leaves far more, so more than 1% of the cells
  # stops the session.
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    result FAIL "$::env(SESSION): unreadable parasitic annotation report"
    exit 1
  }
  set parasitics "extracted, $unannotated drivers without parasitics"
  if {$unannotated > 0.01 * [sta::network_leaf_instance_count]} {
    result FAIL "$::env(SESSION): $unannotated drivers have no parasitics"
    exit 1
  }
}

# constraints
# The port delays of the SDC follow the mean clock arrival of the registers,
# which is measured on the propagated tree.
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The top's mode files leave the collar select inside the tiles open, so it
# is set here as each tile's own mode file sets it.
if {$::env(COLLAR_SELECT) ne ""} {
  foreach instance $::env(TILE_INSTANCES) {
    set collar_selects [get_cells -quiet $instance/*collar_select_q*]
    if {![llength $collar_selects]} {
      result FAIL "$::env(SESSION): no collar select register in $instance"
      exit 1
    }
    foreach pin [get_pins -of_objects $collar_selects -filter "direction == output"] {
      set value $::env(COLLAR_SELECT)
      if {[get_property $pin lib_pin_name] eq "QN"} { set value [expr {!$value}] }
      set_case_analysis $value $pin
    }
  }
}

# level of a pin or instance name: the tile instance it lies in, or the top
proc level_of {name} {
  foreach instance $::env(TILE_INSTANCES) {
    if {[string match $instance/* $name]} { return $instance }
  }
  return top
}
