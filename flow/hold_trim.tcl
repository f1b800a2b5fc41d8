# Hold buffers that the fast corner no longer needs, taken off the paths that
# miss setup at the slow corner: the top's stage between detailed routing and
# the ECO rounds (run 9). Hold repair pads paths at the clock tree and at
# global routing, on estimated wires. Once routed and extracted, some input
# paths held over 50 ps of hold slack at the fast corner while their eleven
# hold buffers cost about 220 ps at the slow one (spill_rdata[5] to its
# register, build/flow15).
#
# A buffer goes only if the worst fast-corner hold path through it keeps
# HOLD_TRIM_FLOOR ps once every buffer taken before it on the same setup path
# is gone too, and again once every chosen buffer on that hold path is gone;
# a buffer shared by several setup paths is judged on the first (the worst).
# The router then reconnects the merged nets, and the next round reads the
# new extraction. A removal also unloads the net that fed the buffer, so
# paths beside it that share that net grow faster: in build/flow17, 1,252
# buffers went (the second reading kept all of them), and hold then read
# -10.5 ps at the slow corner on rst_n to u_registers.pin_reset, which the ECO
# rounds repaired (+4.27 ps).
source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
set reports $::env(STAGE_OUT)
source $::env(PNR_HOOKS)

proc hold_trim_candidates {floor limit} {
  set chosen [dict create]
  set spent [dict create]
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count $limit \
                  -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set removed 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {![string match hold* $name]} continue
      if {![get_property [get_property $inst liberty_cell] is_buffer]} continue
      if {[dict exists $chosen $name]} {
        set removed [expr {$removed + [dict get $chosen $name]}]
        continue
      }
      set hold_paths [find_timing_paths -path_delay min -corner ff -through $pin -group_path_count 1]
      if {![llength $hold_paths]} continue
      set hold [get_property [lindex $hold_paths 0] slack]
      set delay [hold_trim_delay [lindex $hold_paths 0] $inst]
      if {$delay eq ""} continue
      # the slack that removals on this path have already taken
      if {$hold - $removed - $delay >= $floor} {
        dict set chosen $name $delay
        set removed [expr {$removed + $delay}]
      }
    }
  }
  return $chosen
}

# the buffer's delay on the fast-corner hold path, from input to output pin
proc hold_trim_delay {path inst} {
  set a ""
  set y ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_cells -of_objects $pin] ne $inst} continue
    if {[get_property $pin direction] eq "input"} { set a [get_property $point arrival] }
    if {[get_property $pin direction] eq "output"} { set y [get_property $point arrival] }
  }
  if {$a eq "" || $y eq ""} { return "" }
  return [expr {$y - $a}]
}

# A hold path may run through several chosen buffers that no setup path
# shares, so each buffer's worst hold path is read again with every chosen
# buffer on it counted, and a buffer whose path would fall under the floor
# stays, until no more drop out.
proc hold_trim_check {chosen floor} {
  set changed 1
  while {$changed} {
    set changed 0
    foreach name [dict keys $chosen] {
      set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      set hold_paths [find_timing_paths -path_delay min -corner ff -through $pin -group_path_count 1]
      if {![llength $hold_paths]} continue
      set path [lindex $hold_paths 0]
      set taken 0.0
      foreach point [get_property $path points] {
        set other [get_property $point pin]
        if {[get_property $other direction] ne "output"} continue
        set other_name [get_full_name [get_cells -of_objects $other]]
        if {[dict exists $chosen $other_name]} {
          set taken [expr {$taken + [dict get $chosen $other_name]}]
        }
      }
      if {[get_property $path slack] - $taken < $floor} {
        dict unset chosen $name
        set changed 1
      }
    }
  }
  return $chosen
}

proc hold_trim {floor limit log} {
  set chosen [hold_trim_check [hold_trim_candidates $floor $limit] $floor]
  set names [dict keys $chosen]
  puts $log "hold buffers on failing setup paths that the fast corner can spare: [llength $names]"
  # remove_buffers with no argument would strip every buffer
  if {![llength $names]} { return 0 }
  set block [ord::get_db_block]
  # the net that survives a removal is the input's or the output's
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets [$net getName] }
    }
    puts $log "  $name [format %.1f [dict get $chosen $name]] ps"
  }
  global_route -start_incremental
  remove_buffers {*}$names
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  return [llength $names]
}

set fillers {}
foreach flavour {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
set log [open $reports.trim.txt w]
for {set round 1} {$round <= $::env(HOLD_TRIM_ROUNDS)} {incr round} {
  extract_routed
  write_spef $::env(BUILD_DIR)/trim.spef
  read_spef $::env(BUILD_DIR)/trim.spef
  puts $log "round $round: setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  if {![hold_trim $::env(HOLD_TRIM_FLOOR) 5000 $log]} break
  filler_placement $fillers
  global_connect
  detailed_route -output_drc $reports.drc.rpt -droute_end_iter 64 -verbose 1
}
extract_routed
write_spef $::env(BUILD_DIR)/trim.spef
read_spef $::env(BUILD_DIR)/trim.spef
puts $log "after: setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
close $log
file delete $::env(BUILD_DIR)/trim.spef
detailed_route -check_only -output_drc $reports.drc.rpt

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
