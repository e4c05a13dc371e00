source $::env(FLOW_SETTINGS)
set out $::env(FLOW_SYNTH_DIR)
set_thread_count $threads

read_liberty $slow_lib
read_liberty $sram_dir/lib/${sram_cell}_TT_1p8V_25C.lib
read_lef $tech_lef $cell_lef $sram_dir/lef/$sram_cell.lef

set_dont_use -quiet [concat $banned_cells $platform_dont_use $clock_cells $register_dont_use]

# registers stay as written, so that sign-off's register checks and scan follow the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(FLOW_TOP) {*}$::env(FLOW_RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC_FILE)

synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
write_netlist $out/synth.v
