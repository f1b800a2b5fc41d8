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

# repair on extracted parasitics
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin $::env(HOLD_MARGIN) \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
detailed_route -check_only -output_drc $reports.drc.rpt

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
