source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
set results $::env(ECO_RESULTS)
set reports $::env(FLOW_REPORTS)
read_kit
read_db $results/1_repair.odb
set_thread_count $eco_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $banned_cells $platform_dont_use $clock_cells]

# the nets without wires, then antennas on what was rerouted; with none the router is left out, since it
# would still rework a few short nets of the frozen layout
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "nets to route: $unrouted"
if {$unrouted > 0} {
  detailed_route -output_drc $reports/2_route_drc.rpt -verbose 1
}
if {[check_antennas -report_file $reports/2_antenna.rpt] > 0} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $reports/2_route_drc.rpt -verbose 1
  check_antennas -report_file $reports/2_antenna.rpt
}
write_db $results/2_route.odb

# fill and supplies, then the stage that the flow's final steps take up
filler_placement $fill_cells
global_connect
check_placement
write_db $results/5_3_fill.odb
write_def $results/5_3_fill.def
