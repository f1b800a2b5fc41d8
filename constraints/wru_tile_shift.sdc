set period 10000

# shift clock, which reaches the tile on its clk port
create_clock -name test_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a single Liberty view for every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# test mode on, so the bank selects take the bypass data
set_case_analysis 1 [get_ports test_mode]
# shift on, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set inputs [delete_from_list [all_inputs] [get_ports {clk test_mode scan_en}]]
set outside_budget [expr {0.3 * $period}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]
set_input_delay {*}$outside -max $outside_budget $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max $outside_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
