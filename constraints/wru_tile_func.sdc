# test mode off, so the bank selects take the SRAM read data
set_case_analysis 0 [get_ports test_mode]
# scan shift off, so every scan flop takes its functional data
set_case_analysis 0 [get_ports scan_en]

# The collar select flop drives only an inverted output after mapping, so the
# value is set on that pin and inverted where the pin is QN.
foreach pin [get_pins -of_objects [get_cells *collar_select_q*] -filter "direction == output"] {
  # collar select low, so the collars pass the engines' requests
  set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 1 : 0}] $pin
}
