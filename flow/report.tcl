source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
open_stage 3_place
set mode $::env(FLOW_MODE)
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set failures {}

# constraints, with every pattern that finds nothing noted
set misses {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $query found_$query
  proc $query {args} [string map [list QUERY $query] {
    if {[llength $args] && "-quiet" ni $args && "-of_objects" ni $args} {
      foreach pattern [lindex $args end] {
        if {![llength [found_QUERY {*}[lrange $args 0 end-1] [list $pattern]]]} {
          lappend ::misses "QUERY $pattern"
        }
      }
    }
    found_QUERY {*}$args
  }]
}
read_sdc $::env(FLOW_SDC_FILE)
if {[llength $misses]} {
  lappend failures "[llength $misses] SDC names match nothing: [join $misses {; }]"
}

# placed timing at the slow corner
source $layer_rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set setup_slack [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_slack [worst_slack -min]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/timing_setup_$mode.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/timing_hold_$mode.rpt

# unconstrained endpoints and other gaps; spare registers have their clock tied off by plan, and only they
# may stand unclocked
check_setup -verbose > $reports/check_setup_$mode.rpt
set channel [open $reports/check_setup_$mode.rpt]
set groups {}
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![string match " *" $line]} {
    lappend groups [list $line]
  } elseif {[llength $groups] == 0} {
    lappend failures "check_setup line outside a warning: $line"
  } else {
    lset groups end [concat [lindex $groups end] [list [string trim $line]]]
  }
}
close $channel
set gaps {}
set spare_clocks 0
foreach group $groups {
  set members [lrange $group 1 end]
  if {[string match "*unclocked register/latch pins*" [lindex $group 0]]} {
    set others {}
    foreach pin $members {
      set inst [$block findInst [string range $pin 0 [string last / $pin]-1]]
      set net [expr {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" ? "NULL" : [[$inst findITerm CLK] getNet]}]
      if {[string match $spare_prefix* $pin] && [string match */CLK $pin] && $net ne "NULL"
          && [string match $spare_prefix* [$net getName]]} {
        incr spare_clocks
      } else {
        lappend others $pin
      }
    }
    if {[llength $others] == 0} {
      continue
    }
    set group [list [lindex $group 0] {*}$others]
  }
  lappend gaps [join $group "; "]
}
if {[llength $gaps]} {
  lappend failures "constraints leave gaps: [join $gaps { | }]"
}
puts "check_setup: $spare_clocks spare register clocks tied off"

# macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set second [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
        && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# supplies, with cells not yet on their rows
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins on no supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net -error_file $reports/power_grid_$net.rpt} message]} {
    lappend failures "supply net $net is not joined: $message"
  }
}

# cells of the families that the kit update bans
set banned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $banned_cells {
    if {[string match $pattern $master]} {
      dict incr banned $master
    }
  }
}

# summary
set cell_area 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    incr count
  }
}
set macro_area [expr {[llength $macros] * [[[lindex $macros 0] getMaster] getWidth] * [[[lindex $macros 0] getMaster] getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
set core_area [expr {[$core dx] * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
set summary [open $reports/summary_$mode.txt w]
puts $summary "mode $mode"
puts $summary "setup_wns_ns [format %.3f [expr {min(0.0, $setup_slack)}]]"
puts $summary "setup_tns_ns [format %.3f $setup_tns]"
puts $summary "setup_worst_slack_ns [format %.3f $setup_slack]"
puts $summary "hold_worst_slack_ns [format %.3f $hold_slack]"
puts $summary "cells $count"
puts $summary "spare_register_clocks_tied $spare_clocks"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
puts $summary "banned_cells [tcl::mathop::+ 0 {*}[dict values $banned]]"
dict for {master number} $banned {
  puts $summary "banned $master $number"
}
foreach failure $failures {
  puts $summary "failure $failure"
}
close $summary
puts [read [set channel [open $reports/summary_$mode.txt]]]
close $channel

if {[llength $failures]} {
  exit 1
}
