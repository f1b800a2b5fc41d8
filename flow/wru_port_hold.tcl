# port hold margin
# Flat timing across both levels reads the top's port hold up to 8 ps worse
# than the top alone (run 14: the spill_awlen outputs and the register port,
# -3.30 ps in func and -14.25 ps in shift), because the mean clock arrival that
# the port budgets count from moves once the tiles' registers are timed with
# it. The ECO rounds hold these ports 10 ps inside their budgets.
source /opt/signoff/sdc.tcl
set port_hold_margin 10

set core [at_mean_arrival clk]
set registers [at_mean_arrival reg_clk]
set_output_delay {*}$core -min -$port_hold_margin [get_ports {row_* res_* spill_*} -filter "direction == output"]
set_output_delay {*}$registers -min -$port_hold_margin [get_ports csr_* -filter "direction == output"]
set_input_delay {*}$registers -min [expr {20 - $port_hold_margin}] [get_ports csr_* -filter "direction == input"]

if {[info exists ::env(SHIFT_SDC)]} {
  set_mode shift
  set outside [at_mean_arrival test_clk]
  set_input_delay {*}$outside -min [expr {20 - $port_hold_margin}] [get_ports csr_* -filter "direction == input"]
  set_output_delay {*}$outside -min -$port_hold_margin [get_ports csr_* -filter "direction == output"]
  set_mode func
}
