# ECO on the routed database, for the last setup misses: more rounds of repair
# on extracted parasitics, with the router patching only what the repair
# touched, and then capture registers that still lie within the margin take
# their SLVT twin, which has the same footprint and pins and so needs no new
# routing. The routed stage stays as it was, so a change here reruns this
# stage alone.
source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
set reports $::env(STAGE_OUT)

# shift mode
# Where a level names its shift constraints, hold is repaired in shift mode
# too, at both corners. At the top, test_clk's port budgets count from the
# mean arrival over both trees, and the register port's flops on the later
# reg_clk tree missed hold there (run 14: csr_arvalid to
# u_registers.csr_rresp[0], -6.4 ps in sign-off), which no stage saw.
if {[info exists ::env(SHIFT_SDC)]} {
  read_sdc -mode func $::env(SDC)
  set_propagated_clock [all_clocks]
  read_sdc -mode shift $::env(SHIFT_SDC)
  define_scene ss_shift -mode shift -liberty [concat $::env(SLOW_LIBS) $::env(BLOCK_LIBS)]
  define_scene ff_shift -mode shift -liberty [concat $::env(FAST_LIBS) $::env(BLOCK_FAST_LIBS)]
  # read again once the mode has scenes, since the port budgets follow its tree
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  set_mode func
}
set port_hold $::env(FLOW_DIR)/$::env(LEVEL)_port_hold.tcl
if {[file exists $port_hold]} {
  source $port_hold
}
set margin $::env(ECO_SETUP_MARGIN)

source $::env(PNR_HOOKS)
repair_on_extraction $::env(ECO_ROUNDS) $margin $::env(HOLD_MARGIN) 1

# Vt swap of capture registers, on the parasitics of the last extraction.
# A round is taken back if it leaves hold below its margin, or below the
# hold before the swaps where the repair left that under the margin.
proc worst {min_max} {
  return [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]]
}
proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} { return NULL }
  return [[ord::get_db] findMaster $twin]
}
set log [open $reports.swap.txt w]
puts $log "before: setup [worst max] hold [worst min]"
set hold_floor [expr {min($::env(HOLD_MARGIN), [worst min])}]
for {set round 1} {$round <= 4} {incr round} {
  set done {}
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -slack_max $margin -sort_by_slack] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {$cell eq ""} { continue }
    set inst [sta::sta_to_db_inst $cell]
    # an output port's end has no register to swap
    if {$inst eq "NULL"} { continue }
    set twin [slvt_twin $inst]
    if {$twin eq "NULL"} { continue }
    lappend done [list $inst [$inst getMaster]]
    $inst swapMaster $twin
  }
  if {$done eq {}} { break }
  set hold [worst min]
  if {$hold < $hold_floor} {
    foreach pair $done { [lindex $pair 0] swapMaster [lindex $pair 1] }
    puts $log "round $round: [llength $done] registers, hold $hold below the margin, taken back"
    break
  }
  puts $log "round $round: [llength $done] registers to SLVT, setup [worst max] hold $hold"
  foreach pair $done { puts $log "  [[lindex $pair 0] getName]" }
}

puts $log "after: setup [worst max] hold [worst min]"
close $log

detailed_route -check_only -output_drc $reports.drc.rpt

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
