set period 10000

# shift clock, which the clock muxes put on both trees
create_clock -name test_clk -period $period [get_ports test_clk]
set_clock_uncertainty -setup 25 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a single Liberty view for every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x32}]

# test mode on, so test_clk drives every flop
set_case_analysis 1 [get_ports test_mode]
# shift on, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk test_clk rst_n reg_rst_n scan_in* row_* res_* spill_*} -filter "direction == input"]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports csr_* -filter "direction == input"]
set_load 4 [get_ports {row_* res_* scan_out*} -filter "direction == output"]
set_load 10 [get_ports spill_* -filter "direction == output"]
set_load 6 [get_ports csr_* -filter "direction == output"]

set inputs [delete_from_list [all_inputs] [get_ports {clk reg_clk test_clk test_mode scan_en}]]
set outside_budget [expr {0.3 * $period}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]
set_input_delay {*}$outside -max $outside_budget $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max $outside_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The functional clocks are idle in shift mode and stop at the clock muxes.
# They are held low, since as toggling inputs they would gate test_clk at the
# multiplexers' OR term, a clock gating check that no stopped clock has (run 7,
# flat timing: hold -4,509 ps at both multiplexers). Their port budgets stay
# for the checks that read every input's delays.
set_case_analysis 0 [get_ports {clk reg_clk}]
set_input_delay {*}$outside -max $outside_budget [get_ports {clk reg_clk}]
set_input_delay {*}$outside -min 20 [get_ports {clk reg_clk}]
