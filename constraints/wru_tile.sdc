set period 740.7
set inputs [delete_from_list [all_inputs] [get_ports {clk test_mode scan_en}]]
set outputs [all_outputs]

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a single Liberty view for every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
# The top's cells see a tile output's slew only through the view, so the
# tile drives its pins well inside their 320 ps limit (run 7: 34 tile
# outputs reached the top's buffers at up to 371 ps).
set_max_transition 250 [all_outputs]

# every tile port is registered inside the tile, and the spine stage on the
# other side is a flop too, so the wire and buffers outside the tile get 60%
# of the cycle (444 ps) and the tile keeps 296 ps for its own input and output
# paths, which hold one buffer tree and no logic
set outside_budget [expr {0.6 * $period}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $outside_budget $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max $outside_budget $outputs
set_output_delay {*}$outside -min 0 $outputs
