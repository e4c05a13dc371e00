source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
set results $::env(FLOW_RESULTS)
read_scenes 5_3_fill

# netlist, constraints by mode, and an abstract that blocks every layer in use
save_stage 6_final
write_verilog $results/6_final.v
foreach mode [dict keys $modes] {
  write_sdc -mode $mode $results/6_final_$mode.sdc
}
write_abstract_lef -bloat_occupied_layers $results/6_final.lef
