add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# rails and straps
# The M1 and M2 rails are 18 nm wide (about 70 and 46 ohm an um), so the M5
# straps stand 2.7 um apart: at 5.4 um the rails between them dropped 0.85%
# in run 5 against the 0.5% of the statement of work.
define_pdn_grid -name core -pins $::env(SUPPLY_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply pins are horizontal M4 bars, reached by M5 straps over the macro.
# The core straps stop at the halo: with 2 um, the first row above a macro
# had no strap over it and dropped most in run 5, so the halo is 0.5 um.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x32} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

source $::env(FLOW_DIR)/supply_pins.tcl
