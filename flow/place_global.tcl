source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_IN).odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/timing.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source $::env(FLOW_DIR)/scan_stitch.tcl

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
