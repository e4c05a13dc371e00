source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
set stage $::env(FLOW_STAGE)
set reports $::env(FLOW_REPORTS)

# typical corner, each clock gate open for its share of the workload's cycles
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(FLOW_SRAM_LEF)
read_liberty $typical_lib
read_liberty $::env(FLOW_SRAM_LIB)
read_db $::env(FLOW_RESULTS)/$stage.odb
read_sdc $::env(FLOW_SDC_FILE)
source $layer_rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    set share 1.0
    foreach {pattern value} $clock_gate_share {
      if {[string match $pattern [$inst getName]]} {
        set share $value
        break
      }
    }
    set clock [expr {[string match ${register_clock}* [[[$inst findITerm CLK] getNet] getName]] ? $register_clock : $core_clock}]
    set_power_activity -pins [get_pins [$inst getName]/GCLK] -activity [expr {2.0 * $share}] -duty 0.5 -clock $clock
  }
}

# tree cells by the part of the tree that their names give
set parts [dict create]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[string match sky130_fd_sc_hd__sdlclkp_* [$master getName]]} {
    set part gate
  } elseif {[regexp "^(${core_clock}|${register_clock})_(\[a-z\]+)_\[0-9\]+_cell\$" $name -> clock kind]} {
    set part ${clock}_$kind
  } else {
    continue
  }
  set power [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]]
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  set length 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      set length [expr {$length + [[[$iterm getNet] getWire] getLength] / double($units)}]
    }
  }
  if {![dict exists $parts $part]} {
    dict set parts $part [list 0 0.0 0.0 0.0 0.0 0.0]
  }
  lassign [dict get $parts $part] count total_area internal switching total wire
  dict set parts $part [list [incr count] [expr {$total_area + $area}] [expr {$internal + [lindex $power 0]}] \
    [expr {$switching + [lindex $power 1]}] [expr {$total + [lindex $power 3]}] [expr {$wire + $length}]]
}

set report [open $reports/${stage}_clock_power.txt w]
# wire lengths are the routed ones of the nets that each part drives, and 0 before routing
set all {0 0.0 0.0 0.0 0.0 0.0}
set line "%-20s %6d %10.0f %11.2f %12.2f %8.2f %10.0f"
puts $report [format "%-20s %6s %10s %11s %12s %8s %10s" part cells area_um2 internal_mW switching_mW mW wire_um]
dict for {part values} [lsort -stride 2 $parts] {
  puts $report [format $line $part {*}[lmap value $values scale {1 1 1e3 1e3 1e3 1} { expr {$value * $scale} }]]
  set all [lmap sum $all value $values { expr {$sum + $value} }]
}
puts $report [format $line total {*}[lmap value $all scale {1 1 1e3 1e3 1e3 1} { expr {$value * $scale} }]]
close $report
puts [read [set channel [open $reports/${stage}_clock_power.txt]]]
close $channel

# slew at the registers' and macros' clock pins, which sign-off bounds at the typical corner
set worst {0.0 ""}
foreach clock [list $core_clock $register_clock] {
  foreach pin [get_pins -of_objects [get_nets -hierarchical ${clock}_leaf_*] -filter "direction == input"] {
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && $slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
}
puts "clock: worst clock pin slew at the typical corner [format %.3f [lindex $worst 0]] ns at [lindex $worst 1]"
