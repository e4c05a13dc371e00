source $::env(FLOW_SETTINGS)
set results $::env(FLOW_RESULTS)
set rc $::env(FLOW_RC)

# parasitics of the routed metal at one RC corner, by the extractor that sign-off runs
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(FLOW_SRAM_LEF)
read_def $results/6_final.def
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $rc
extract_parasitics -ext_model_file [dict get $extraction_rules $rc]
write_spef $results/6_final_$rc.spef
