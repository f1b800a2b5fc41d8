source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
set reports $::env(STAGE_OUT)

# fillers go in before detailed routing, so the rails and the router see the
# rows as they will be
set fillers {}
foreach flavour {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect

detailed_route -output_drc $reports.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports.antenna.rpt

# repair on extracted parasitics, a step of the place-and-route tool's own
source $::env(PNR_HOOKS)
repair_on_extraction 3 0 $::env(HOLD_MARGIN) 0
detailed_route -check_only -output_drc $reports.drc.rpt

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
