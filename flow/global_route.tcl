source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
set reports $::env(STAGE_OUT)

# routing resources
# The lower layers lose a share of their tracks to pin access and the rails.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-[lindex [split $::env(SIGNAL_LAYERS) -] 1] 0.15

global_route -congestion_report_file $reports.congestion.rpt -verbose

# repair on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports.congestion.rpt -verbose

# reports
estimate_parasitics -global_routing
report_worst_slack -max > $reports.timing.txt
report_tns >> $reports.timing.txt
report_worst_slack -min >> $reports.timing.txt
report_tns -min >> $reports.timing.txt
report_checks -path_delay max -corner ss -group_path_count 10 -format end >> $reports.timing.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format end >> $reports.timing.txt
report_checks -path_delay max -corner ss -group_path_count 6 > $reports.paths.txt
report_checks -path_delay min -corner ff -group_path_count 6 >> $reports.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout > $reports.electrical.txt
set cells_report $reports.cells.txt
source $::env(FLOW_DIR)/report_cells.tcl

write_guides $::env(STAGE_OUT).guide
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
