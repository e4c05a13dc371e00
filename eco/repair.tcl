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
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

proc net_ends {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    lappend ends [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend ends [$bterm getName]
  }
  return [lsort $ends]
}

proc wire_outline {wire} {
  set box [$wire getBBox]
  list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# a detached copy of every signal wire, and the pins of its net
# repair drops the wires of nets on cells that it tries and takes back (GRT-1347), so the copies of the nets
# that end up unchanged are put back. A copy is made on a net of its own, which must live until the copy is
# attached or destroyed, since destroying the net destroys its detached wire too.
set held [dict create]
set ends [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  dict set ends $name [net_ends $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set holder [odb::dbNet_create $block eco_held_[dict size $held]]
    set copy [odb::dbWire_create $holder]
    $copy append $wire
    $copy detach
    dict set held $name [list $holder $copy [wire_outline $wire]]
  }
}

# banned cells, each swapped for a legal one of the same function, or split into two legal cells
proc split_cell {inst cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $cells inner_master outer_master
  set name [$inst getName]
  set inner [odb::dbInst_create $block [$db findMaster $inner_master] ${name}_inner]
  set outer [odb::dbInst_create $block [$db findMaster $outer_master] ${name}_outer]
  set middle [odb::dbNet_create $block ${name}_middle]
  set pins {A1 {inner A1} A2 {inner A2} B1 {inner B1} C1 {outer B} D1 {outer C} X {outer X} Y {outer Y}}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [dict get $pins [[$iterm getMTerm] getName]] cell pin
    [[set $cell] findITerm $pin] connect $net
  }
  [$inner findITerm X] connect $middle
  [$outer findITerm A] connect $middle
  foreach cell [list $inner $outer] {
    $cell setOrient [$inst getOrient]
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
  }

  odb::dbInst_destroy $inst
}

# fill gives way round a banned cell before its swap, since repair legalizes what it changes and, with no free
# site near, takes the new cells far away (600 um for a delay cell at the core's edge)
proc clear_fill {inst} {
  set window [microns $::eco_fill_window]
  set box [$inst getBBox]
  foreach other [[ord::get_db_block] getInsts] {
    if {[[$other getMaster] getName] ni $::fill_cells} {
      continue
    }
    set area [$other getBBox]
    if {[$area xMax] > [$box xMin] - $window && [$area xMin] < [$box xMax] + $window
        && [$area yMax] > [$box yMin] - $window && [$area yMin] < [$box yMax] + $window} {
      odb::dbInst_destroy $other
    }
  }
}

# the global router follows the swaps too, so that repair sees the new nets' routes
global_route -start_incremental
set banned {}
foreach inst [$block getInsts] {
  foreach pattern $banned_cells {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend banned $inst
      break
    }
  }
}
set swapped 0
foreach inst $banned {
  set master [[$inst getMaster] getName]
  set family [regsub {_[0-9]+$} $master ""]
  clear_fill $inst
  # the clock tree's cells are dont_touch, which is lifted for the swap alone
  if {[dict exists $replacements $master]} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [$inst getName] [dict get $replacements $master]
    $inst setDoNotTouch $kept
  } elseif {[dict exists $splits $family]} {
    split_cell $inst [dict get $splits $family]
  } else {
    error "no replacement for banned cell $master of [$inst getName]"
  }
  incr swapped
}
puts "banned instances swapped: $swapped"

# repair: slew and load, then setup and hold
set_dont_use [concat $banned_cells $platform_dont_use $clock_cells]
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

# only new and resized cells move in legalization; repair may have shifted or flipped others, which go back
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $places $name] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# new wires for every net on a new, resized or moved cell, and for every net whose pins changed
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set now [net_ends $net]
  if {[dict exists $ends $name] ? [dict get $ends $name] ne $now : [llength $now] > 0} {
    dict set touched $name $net
  }
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [dict get $places $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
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

# the start wires back on every other net that repair left without them or with others
set restored 0
dict for {name copy} $held {
  lassign $copy holder wire outline
  set net [$block findNet $name]
  if {$net ne "NULL" && ![dict exists $touched $name]
      && ([$net getWire] eq "NULL" || [wire_outline [$net getWire]] ne $outline)} {
    $wire attach $net
    incr restored
  } else {
    odb::dbWire_destroy $wire
  }
  odb::dbNet_destroy $holder
}
global_route -end_incremental
puts "cells new, resized or moved: $changed, removed: $removed, nets rerouted: [dict size $touched]"
puts "start wires put back: $restored"

estimate_parasitics -global_routing
report_scenes 1_repair
write_db $results/1_repair.odb
