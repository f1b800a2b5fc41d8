source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
set reports $::env(STAGE_OUT)

# parasitics
# The extraction rules hold one process corner, so the same file serves the
# slow and the fast corner.
# A layout that the router left with violations is still extracted, so that
# its timing can be read, and the violations count against it elsewhere.
source $::env(PNR_HOOKS)
extract_routed
write_spef $::env(BUILD_DIR)/final.spef
read_spef $::env(BUILD_DIR)/final.spef

# reports on extracted parasitics
report_worst_slack -max > $reports.timing.txt
report_tns >> $reports.timing.txt
report_worst_slack -min >> $reports.timing.txt
report_tns -min >> $reports.timing.txt
report_checks -path_delay max -corner ss -group_path_count 20 -format end >> $reports.timing.txt
report_checks -path_delay min -corner ff -group_path_count 20 -format end >> $reports.timing.txt
report_checks -path_delay max -corner ss -group_path_count 6 > $reports.paths.txt
report_checks -path_delay min -corner ff -group_path_count 6 >> $reports.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout > $reports.electrical.txt
report_clock_skew -corner ss > $reports.clock.txt
report_clock_skew -corner ff >> $reports.clock.txt
source $::env(FLOW_DIR)/report_clock.tcl
report_design_area > $reports.area.txt
check_antennas -report_file $reports.antenna.rpt
set cells_report $reports.cells.txt
source $::env(FLOW_DIR)/report_cells.tcl

# The database is kept for the views only: extraction drops the router's
# patches, so the final DEF and netlist come from the routed stage.
write_db $::env(STAGE_OUT).odb
