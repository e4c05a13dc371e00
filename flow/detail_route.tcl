source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
read_scenes 5_1_grt
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $banned_cells $platform_dont_use $clock_cells]
set reports $::env(FLOW_REPORTS)

detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_2_antenna.rpt

save_stage 5_2_route
