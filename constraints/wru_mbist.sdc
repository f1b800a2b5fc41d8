# test mode off, so the clock muxes pass the functional clocks
set_case_analysis 0 [get_ports test_mode]
# scan shift off, so every scan flop takes its functional data
set_case_analysis 0 [get_ports scan_en]

# test_clk is idle outside shift mode and stops at the clock muxes. It is
# held low, since as a toggling input it would gate clk at the multiplexers'
# OR term, a clock gating check that no stopped clock has (run 7, flat timing:
# hold -1,406 ps at both multiplexers). Its port budget stays for the checks
# that read every input's delays.
set_case_analysis 0 [get_ports test_clk]
set_input_delay -max 300 -clock clk [get_ports test_clk]
set_input_delay -min 20 -clock clk [get_ports test_clk]
