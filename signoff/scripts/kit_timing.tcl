source $::env(FLOW_SETTINGS)
set out $::env(TIMING_OUT)
file mkdir $out
set_thread_count 1

read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(FLOW_SRAM_LEF)


# extraction session, as sign-off extracts
if {$::env(TIMING_EXTRACT) ne ""} {
  read_def $::env(TIMING_DEF)
  foreach {name ohms} $cut_resistance {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "no cut layer $name in the technology"
    }
    $layer setResistance $ohms
    puts "cut $name $ohms ohm"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(TIMING_RULES)
  write_spef $::env(TIMING_EXTRACT)
  exit
}

# timer session
foreach liberty $::env(TIMING_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(TIMING_DEF)

# parasitics of a routed layout from the extraction session, else estimates from the layer RC
if {$::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
  report_parasitic_annotation -report_unannotated > $out/annotation.rpt
} else {
  source $::env(TIMING_RC)
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
}
set propagated $::env(TIMING_PROPAGATED)
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# every failing endpoint and pin
foreach {check delay} {setup max hold min} {
  report_checks -path_delay $delay -format end -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0 -digits 4 > $out/$check.rpt
}
report_check_types -max_slew -violators -digits 4 > $out/slew.rpt
report_check_types -max_capacitance -violators -digits 4 > $out/capacitance.rpt

set summary [open $out/summary.txt w]
puts $summary "setup_worst_slack [worst_slack -max]"
puts $summary "hold_worst_slack [worst_slack -min]"
puts $summary "setup_violations [sta::endpoint_violation_count max]"
puts $summary "hold_violations [sta::endpoint_violation_count min]"
puts $summary "slew_violations [sta::max_slew_violation_count]"
puts $summary "capacitance_violations [sta::max_capacitance_violation_count]"
puts $summary "instances [llength [get_cells *]]"
close $summary
