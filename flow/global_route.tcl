source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
read_scenes 4_2_repair
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $banned_cells $platform_dont_use $clock_cells]
set reports $::env(FLOW_REPORTS)
dict for {layer share} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_report_file $reports/5_1_congestion.rpt

# repair on the routed estimates, then the routes of what changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental

# antennas, including the SRAM inputs that the run-time LEF gives a gate area; a layout may ask for diodes
# alone (antenna_repair_options), since the repair's load gates are taken from the LEF and can be a cell that the
# updated kit bans
set antenna_options [expr {[info exists antenna_repair_options] ? $antenna_repair_options : {}}]
repair_antennas $diode_cell -ratio_margin $antenna_margin {*}$antenna_options
check_placement
check_antennas -report_file $reports/5_1_antenna.rpt

estimate_parasitics -global_routing
report_scenes 5_1
save_stage 5_1_grt
