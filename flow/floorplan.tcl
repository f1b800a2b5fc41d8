source $::env(FLOW_DIR)/load.tcl
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)

# outline, macros and blockages of the level
source $::env(FLOW_DIR)/$::env(LEVEL)_floorplan.tcl
source $::env(FLOW_DIR)/timing.tcl

# well taps
# Rows are cut around each macro, and every row segment gets a tap at each end.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(TAP_HALO) -halo_width_y $::env(TAP_HALO)

source $::env(FLOW_DIR)/$::env(LEVEL)_grid.tcl

# pins go in after the grid, so they keep clear of its straps
source $::env(FLOW_DIR)/$::env(LEVEL)_pins.tcl

source $::env(FLOW_DIR)/scan_swap.tcl

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
