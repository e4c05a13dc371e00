source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
open_stage 2_5_spares
read_sdc $::env(FLOW_SDC_FILE)
source $layer_rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $banned_cells $platform_dont_use $clock_cells]

global_placement -timing_driven -density $place_density -random_seed $place_seed

# port buffers, then slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# legal sites; conb_1 beside some cells breaks npc.2 unless it keeps a site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

save_stage 3_place
write_verilog $::env(FLOW_RESULTS)/3_place.v
