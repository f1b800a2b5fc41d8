add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# rails, straps and the top mesh
# The mesh on M8 and M9 runs over the tiles and the TSV field, and the M5
# straps stop at the field, whose routing blockages they respect.
#
# The widths and pitches follow the static drop (doc/plan.rst, Power and IR
# drop; run 9). Each M5 strap meets each M8 strap in a stack of vias through
# M6 and M7, and that stack's M6 and M7 pieces are about as wide as the M5 strap
# and as tall as the M8 strap. M8 is therefore 0.544 um: an M6 piece may be
# at most 0.64 um tall and not an even multiple of 32 nm (M6.W.2, M6.W.3),
# which run 8's 1.6 um straps broke at every stack. Narrow straps at 5.4 um
# block as many M6 tracks as 1.6 um straps at 20 um did (a fifth, against a
# sixth), but bring the stacks four times as close, so that M5 carries the
# current a quarter as far. The stack's M7 piece is 40 nm narrower than the
# M5 strap and may not be an even multiple of 32 nm wide (M7.W.3), which
# run 9's 0.216 um straps broke with a 0.192 um piece; 0.312 um straps (13
# times the M5 minimum width, odd as M5.W.3 asks) give a 0.272 um piece. The
# stack's default via arrays stand 34 nm apart, and V6 needs 45
# (V6.S.1-2-3), so its cuts stand on a 0.08 um pitch.
define_pdn_grid -name core -pins $::env(SUPPLY_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing 0.6 -pitch 5.4 -offset 2.0
# M9 carries the bumps' current across the die, at 0.4 ohm a square: each
# rail has 1.6 um of metal in every 5.2 um. Nothing routes above M7, so its
# pitch costs no routing tracks.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08}
# the default via array breaks the V8 spacing rule
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
# Their supply pins are M6 straps, reached by M7 straps over the tile. The
# default V6 array breaks the via spacing rule. The top's straps keep 5 um
# from the tiles, so the tile pins' wires can leave the edge on M5 and M6
# without meeting a strap.
define_pdn_grid -name tile -macro -cells {wru_tile} -halo {5 5 5 5}
# M7 at 5.4 um halves the path from the mesh to the tile pins (run 9).
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.2 -pitch 5.4 -offset 2.0
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tile -layers {M7 M8}

pdngen
source $::env(FLOW_DIR)/supply_pins.tcl
