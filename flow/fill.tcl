source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
open_stage 5_2_route

filler_placement $fill_cells
global_connect
check_placement

save_stage 5_3_fill
