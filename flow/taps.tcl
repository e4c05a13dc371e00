source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
open_stage 2_2_scan

tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_3_taps
