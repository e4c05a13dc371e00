source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
read_scenes 4_1_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $banned_cells $platform_dont_use $clock_cells]

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

estimate_parasitics -placement
report_scenes 4_2
save_stage 4_2_repair
