source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
set frozen $::env(PLANT_FROZEN)
set results $::env(FLOW_RESULTS)

# a copy of the frozen routed database, timed with the installed kit, which still holds the banned cells
read_scenes 6_final
foreach mode [dict keys $modes] {
  read_spef -corner ${mode}_slow $frozen/6_final_max.spef
  read_spef -corner ${mode}_fast $frozen/6_final_min.spef
}
report_scenes 0_frozen

set db [ord::get_db]
set block [ord::get_db_block]
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

proc loads {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  expr {[llength [$net getITerms]] - 1}
}

proc pin_slack {inst pin kind} {
  set slack [get_property [get_pins [$inst getName]/$pin] slack_$kind]
  expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}
}

# the instance of a master that a key ranks first, name breaking ties
proc pick {pattern key} {
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend best [list [{*}$key $inst] [$inst getName] $inst]
    }
  }
  if {$best eq ""} {
    error "no instance of $pattern to plant on"
  }
  lindex [lsort -real -index 0 [lsort -index 1 $best]] 0 2
}

proc fewest_loads {pin inst} {
  loads $inst $pin
}

proc least_hold_slack {inst} {
  pin_slack $inst X min
}

proc most_setup_slack {inst} {
  expr {-[pin_slack $inst Y max]}
}

set planted {}
proc plant {inst master why} {
  global planted
  lappend planted [list [$inst getName] [[$inst getMaster] getName] $master $why]
}

# a leaf buffer and an inverter of the clock tree, and a delay cell on a close hold path, resized to drive 1
set leaf [pick sky130_fd_sc_hd__clkbuf_16 {fewest_loads X}]
plant $leaf sky130_fd_sc_hd__clkbuf_1 "clock tree leaf buffer with the fewest sinks ([loads $leaf X])"
set inverter [pick sky130_fd_sc_hd__clkinv_4 {fewest_loads Y}]
plant $inverter sky130_fd_sc_hd__clkinv_1 "clock tree inverter with the fewest loads ([loads $inverter Y])"
set delay [pick sky130_fd_sc_hd__dlygate4sd*_1 least_hold_slack]
plant $delay sky130_fd_sc_hd__dlygate4sd1_1 \
  "delay cell with the least hold slack at its output ([format %.3f [pin_slack $delay X min]] ns)"
# tree cells are dont_touch, which is lifted for the resize alone
foreach entry $planted {
  lassign $entry name from to
  set inst [$block findInst $name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $name $to
  $inst setDoNotTouch $kept
}

# an a211oi and an o211ai with the most setup slack become a2111oi and o2111ai, the extra input tied to
# the value that leaves the function as it was: low into the OR of a2111oi, high into the AND of o2111ai
proc widen {inst master tie_pin} {
  global db block
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set wide [odb::dbInst_create $block [$db findMaster $master] ${name}_wide]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      [$wide findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${name}_tie]
  set tied [odb::dbNet_create $block ${name}_tied]
  [$tie findITerm $tie_pin] connect $tied
  [$wide findITerm D1] connect $tied
  foreach cell [list $wide $tie] {
    $cell setOrient $orient
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
  }
  odb::dbInst_destroy $inst
}
set nor_gate [pick sky130_fd_sc_hd__a211oi_1 most_setup_slack]
plant $nor_gate sky130_fd_sc_hd__a2111oi_1 \
  "a211oi with the most setup slack ([format %.3f [pin_slack $nor_gate Y max]] ns), D1 tied low"
set nand_gate [pick sky130_fd_sc_hd__o211ai_1 most_setup_slack]
plant $nand_gate sky130_fd_sc_hd__o2111ai_1 \
  "o211ai with the most setup slack ([format %.3f [pin_slack $nand_gate Y max]] ns), D1 tied high"
widen $nor_gate sky130_fd_sc_hd__a2111oi_1 LO
widen $nand_gate sky130_fd_sc_hd__o2111ai_1 HI

set log [open $::env(FLOW_REPORTS)/planted.txt w]
foreach entry $planted {
  puts $log [join $entry \t]
  puts "planted: [join $entry {, }]"
}
close $log

# room and legal sites for the new and wider cells, every other cell locked in its place
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set window [microns 10]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    continue
  }
  set box [$inst getBBox]
  foreach cell $changed {
    set area [$cell getBBox]
    if {[$box xMax] > [$area xMin] - $window && [$box xMin] < [$area xMax] + $window
        && [$box yMax] > [$area yMin] - $window && [$box yMin] < [$area yMax] + $window} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental
detailed_placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# new wires on the changed cells
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "cells changed: [llength $changed], nets rerouted: [llength $touched]"
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $::env(FLOW_REPORTS)/plant_route_drc.rpt -verbose 1
if {[check_antennas -report_file $::env(FLOW_REPORTS)/plant_antenna.rpt] > 0} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $::env(FLOW_REPORTS)/plant_route_drc.rpt -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement
estimate_parasitics -global_routing
report_scenes 0_planted
write_db $results/6_final.odb
write_def $results/6_final.def
