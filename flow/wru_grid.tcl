add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# rails, straps and the top mesh
# The mesh on M8 and M9 runs over the tiles and the TSV field, and the M5
# straps stop at the field, whose routing blockages they respect.
define_pdn_grid -name core -pins $::env(SUPPLY_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}
# the default via array breaks the V8 spacing rule
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
# Their supply pins are M6 straps, reached by M7 straps over the tile. The
# default V6 array breaks the via spacing rule. The top's straps keep 5 um
# from the tiles, so the tile pins' wires can leave the edge on M5 and M6
# without meeting a strap.
define_pdn_grid -name tile -macro -cells {wru_tile} -halo {5 5 5 5}
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 2.0
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tile -layers {M7 M8}

pdngen
source $::env(FLOW_DIR)/supply_pins.tcl
