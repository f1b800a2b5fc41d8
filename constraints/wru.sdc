set period 740.7

# clocks
# reg_clk is clk divided by two outside the unit with rising edges aligned, so
# it is a plain synchronous clock and the crossings are timed as written
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period [expr {2 * $period}] -waveform [list 0 $period] [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a single Liberty view for every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x32}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk test_clk rst_n reg_rst_n test_mode scan_en scan_in* row_* res_* spill_*} -filter "direction == input"]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports csr_* -filter "direction == input"]
set_load 4 [get_ports {row_* res_* scan_out*} -filter "direction == output"]
set_load 10 [get_ports spill_* -filter "direction == output"]
set_load 6 [get_ports csr_* -filter "direction == output"]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival reg_clk]

# row input and result output, west edge
set_input_delay {*}$core -max 300 [get_ports {row_* res_*} -filter "direction == input"]
set_input_delay {*}$core -min 20 [get_ports {row_* res_*} -filter "direction == input"]
set_output_delay {*}$core -max 300 [get_ports {row_* res_*} -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports {row_* res_*} -filter "direction == output"]

# spill master, east edge
set_input_delay {*}$core -max 400 [get_ports spill_* -filter "direction == input"]
set_input_delay {*}$core -min 20 [get_ports spill_* -filter "direction == input"]
set_output_delay {*}$core -max 400 [get_ports spill_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports spill_* -filter "direction == output"]

# register port, east edge
set_input_delay {*}$registers -max 700 [get_ports csr_* -filter "direction == input"]
set_input_delay {*}$registers -min 20 [get_ports csr_* -filter "direction == input"]
set_output_delay {*}$registers -max 700 [get_ports csr_* -filter "direction == output"]
set_output_delay {*}$registers -min 0 [get_ports csr_* -filter "direction == output"]

# resets and scan, east edge
set_input_delay {*}$core -max 300 [get_ports {rst_n scan_in*}]
set_input_delay {*}$core -min 20 [get_ports {rst_n scan_in*}]
set_input_delay {*}$registers -max 300 [get_ports reg_rst_n]
set_input_delay {*}$registers -min 20 [get_ports reg_rst_n]
set_output_delay {*}$core -max 300 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# scan ports carry data only in shift mode, where the shift constraints time
# them against test_clk, so they are cut from the functional clocks
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
