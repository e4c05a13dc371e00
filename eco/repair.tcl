source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
set start $::env(FLOW_RESULTS)
set results $::env(ECO_RESULTS)

# the frozen routed database, timed with the updated Liberty on the scaled extraction
read_scenes 6_final
set_thread_count $eco_threads
foreach mode [dict keys $modes] {
  read_spef -corner ${mode}_slow $start/6_final_max.spef
  read_spef -corner ${mode}_fast $start/6_final_min.spef
}
report_scenes 0_start

set block [ord::get_db_block]
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

# banned cells, each swapped for a legal one of the same function
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $banned_cells {
    if {![string match $pattern $master]} {
      continue
    }
    if {![dict exists $replacements $master]} {
      error "no replacement for banned cell $master of [$inst getName]"
    }
    replace_cell [$inst getName] [dict get $replacements $master]
    incr swapped
  }
}
puts "banned instances swapped: $swapped"

# repair: slew and load, then setup and hold
set_dont_use [concat $banned_cells $platform_dont_use $clock_cells]
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# fill and decap cells give way around each new or resized cell
set window [microns $eco_fill_window]
set freed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  set box [$inst getBBox]
  lappend freed [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
    [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
}
set cleared 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    continue
  }
  set box [$inst getBBox]
  foreach area $freed {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr cleared
      break
    }
  }
}
puts "fill and decap cells cleared: $cleared"

# only new and resized cells move in legalization; repair may have shifted others, which go back
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation {*}[dict get $places $name]
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# new wires for every net on a new, resized or moved cell
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL" && $master ni $fill_cells} {
    incr removed
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "cells new, resized or moved: $changed, removed: $removed, nets rerouted: [dict size $touched]"

estimate_parasitics -global_routing
report_scenes 1_repair
write_db $results/1_repair.odb
