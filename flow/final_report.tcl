source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
set results $::env(FLOW_RESULTS)
read_scenes 6_final

# routed timing in every mode at both corners, on the extracted parasitics
foreach mode [dict keys $modes] {
  read_spef -corner ${mode}_slow $results/6_final_max.spef
  read_spef -corner ${mode}_fast $results/6_final_min.spef
}
report_scenes 6_final
