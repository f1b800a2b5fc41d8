# test mode off, so the clock muxes pass the functional clocks
set_case_analysis 0 [get_ports test_mode]
# scan shift off, so every scan flop takes its functional data
set_case_analysis 0 [get_ports scan_en]

# test_clk is idle outside shift mode and stops at the clock muxes, so it is
# held as a plain input of the core clock
set_input_delay -max 300 -clock clk [get_ports test_clk]
set_input_delay -min 20 -clock clk [get_ports test_clk]
