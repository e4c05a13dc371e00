source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
set results $::env(FLOW_RESULTS)
read_scenes 5_3_fill
set_thread_count $route_threads

# parasitics of the routed metal at each RC corner
dict for {rc rules} $extraction_rules {
  extract_parasitics -ext_model_file $rules
  write_spef $results/6_final_$rc.spef
}
save_stage 6_final
write_verilog $results/6_final.v
write_abstract_lef $results/6_final.lef

# routed timing in every mode at both corners
foreach mode [dict keys $modes] {
  read_spef -corner ${mode}_slow $results/6_final_max.spef
  read_spef -corner ${mode}_fast $results/6_final_min.spef
  write_sdc -mode $mode $results/6_final_$mode.sdc
}
report_scenes 6_final
