source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
set corner $::env(FLOW_CORNER)
set results $::env(FLOW_RESULTS)
set handoff $::env(FLOW_HANDOFF)

# one corner a session, so that no view takes another corner's delays
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(FLOW_SRAM_LEF)
read_liberty [dict get $view_corners $corner library]
read_liberty $::env(FLOW_SRAM_LIB)
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC)
read_spef $results/6_final_[dict get $view_corners $corner rc].spef

write_timing_model -library_name $::env(FLOW_TOP)_$corner $handoff/$::env(FLOW_TOP)_$corner.lib
