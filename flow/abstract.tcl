source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_IN).odb

# The views are timed without the port driver, which the model would
# otherwise count into every arc and so hide hold at the top.
set source [open $::env(SDC)]
set views [open $::env(BUILD_DIR)/views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} { puts $views $line }
}
close $source
close $views
set ::clock_tree_built 1
read_sdc $::env(BUILD_DIR)/views.sdc
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/final.spef

# one corner a session, since a model written with several corners loaded
# takes the slow clock-to-output into every view
set corner $::env(VIEW_CORNER)
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/wru_tile.lef
}
write_timing_model -library_name wru_tile_$corner $::env(BUILD_DIR)/wru_tile_$corner.lib
