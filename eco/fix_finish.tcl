source $::env(FLOW_SETTINGS)
set results $::env(FLOW_RESULTS)

# the spliced layout becomes the database that the flow's last stages take up
set_thread_count $fix_threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(FLOW_SRAM_LEF)
read_def $results/5_3_fill.def
check_placement
write_db $results/5_3_fill.odb
