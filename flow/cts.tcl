source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
open_stage 3_2_stitch
read_sdc $::env(FLOW_SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $banned_cells $platform_dont_use]

set block [ord::get_db_block]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_cells {}

proc clock_cell {master name input output x y} {
  global block clock_cells
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $master $name]
  set pins [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]} }]
  [$inst findITerm [lindex $pins 0]] connect $input
  [$inst findITerm [lindex $pins end]] connect $output
  $inst setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend clock_cells $inst
  return $inst
}

proc sink_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

proc is_gate_cell {inst} {
  string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]
}

proc is_gate {point} {
  is_gate_cell [[lindex $point 0] getInst]
}

# a tree of inverters, exactly depth levels below net
proc build_tree {net points depth} {
  global block leaf_sinks tree_cell
  foreach point $points {
    [lindex $point 0] disconnect
  }
  if {$depth == 0} {
    foreach point $points {
      [lindex $point 0] connect $net
    }
    return
  }
  set parts [expr {max(1, int(ceil(pow([llength $points] / double($leaf_sinks), 1.0 / $depth))))}]
  set groups [split_points $points $parts]
  set index 0
  foreach group $groups {
    if {![llength $group]} {
      continue
    }
    set branch [odb::dbNet_create $block [$net getName]_$index]
    clock_cell $tree_cell [$branch getName]_inverter $net $branch {*}[centroid $group]
    build_tree $branch $group [expr {$depth - 1}]
    incr index
  }
}

# trees behind the clock gates first, as their gates are sinks of the trees above
foreach inst [$block getInsts] {
  if {[is_gate_cell $inst]} {
    set net [[$inst findITerm GCLK] getNet]
    set points [sink_points $net]
    foreach point $points {
      [lindex $point 0] disconnect
    }
    set feed [odb::dbNet_create $block [$net getName]_buffered]
    clock_cell $tree_cell [$net getName]_inverter $net $feed {*}[centre $inst]
    build_tree $feed $points $gated_depth
  }
}

# a root inverter at the pin; each side gets one inverter for its tree and one for its clock gates
proc build_clock {clock sides depth x y} {
  global block tree_cell
  set port [$block findNet $clock]
  set points [sink_points $port]
  set trunk [odb::dbNet_create $block ${clock}_trunk]
  foreach point $points {
    [lindex $point 0] disconnect
  }
  clock_cell $tree_cell ${clock}_root $port $trunk $x $y
  set members {}
  foreach point $points {
    dict lappend members [{*}$sides [lindex $point 1]] $point
  }
  dict for {side group} $members {
    set gates {}
    set sinks {}
    foreach point $group {
      if {[is_gate $point]} {
        lappend gates $point
      } else {
        lappend sinks $point
      }
    }
    set tap [odb::dbNet_create $block ${clock}_$side]
    clock_cell $tree_cell ${clock}_$side\_inverter $trunk $tap {*}[centroid $sinks]
    build_tree $tap $sinks $depth
    if {[llength $gates]} {
      set feed [odb::dbNet_create $block ${clock}_$side\_gates]
      clock_cell $tree_cell ${clock}_$side\_gates_inverter $trunk $feed {*}[centroid $gates]
      foreach point $gates {
        [lindex $point 0] connect $feed
      }
    }
    puts "clock: $side of $clock has [llength $sinks] sinks and [llength $gates] clock gates"
  }
}

proc half {x} {
  expr {$x < $::middle_x ? "west" : "east"}
}

proc whole {x} {
  return all
}

# core_clk: a trunk from the south pin to the die centre, where it parts for the two halves
set pin [[lindex [[lindex [[$block findNet $core_clock] getBTerms] 0] getBPins] 0] getBBox]
build_clock $core_clock half $core_depth [$pin xMin] [expr {[$pin yMax] + [microns $trunk_entry]}]

# reg_clk: its own tree from its pin
set pin [[lindex [[lindex [[$block findNet $register_clock] getBTerms] 0] getBPins] 0] getBBox]
build_clock $register_clock whole $register_depth [expr {[$pin xMin] - [microns $trunk_entry]}] [$pin yMin]
puts "clock: [llength $clock_cells] clock cells"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# the net that a tree cell, pad or gate drives; none for a register
proc clock_output {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq $::tree_cell || $master eq $::pad_cell} {
    return [[$inst findITerm Y] getNet]
  }
  if {[is_gate_cell $inst]} {
    return [[$inst findITerm GCLK] getNet]
  }
  return ""
}

# least lateness below a net, against the latest register
proc least_lateness {net latest} {
  set least Inf
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [clock_output $inst]
    if {$output ne ""} {
      set value [least_lateness $output $latest]
    } else {
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      set value [expr {$arrival eq "" ? Inf : $latest - $arrival}]
    }
    set least [expr {min($least, $value)}]
    dict set ::lateness $iterm $value
  }
  return $least
}

# pairs of inverters ahead of each branch that is early throughout, from the top down
proc pad_tree {net owed} {
  global pad_delay pad_cell block
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $::lateness $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    set output [clock_output $inst]
    if {$output eq ""} {
      continue
    }
    set pairs [expr {int(floor(([dict get $::lateness $iterm] - $owed) / $pad_delay))}]
    if {$pairs > 0} {
      lassign [centre $inst] x y
      set feed $net
      $iterm disconnect
      for {set index 0} {$index < 2 * $pairs} {incr index} {
        set next [odb::dbNet_create $block [$inst getName]_pad_$index]
        clock_cell $pad_cell [$next getName]_inverter $feed $next $x $y
        set feed $next
      }
      $iterm connect $feed
      incr ::pads $pairs
    }
    pad_tree $output [expr {$owed + max(0, $pairs) * $pad_delay}]
  }
}

# early branches wait for the latest register, in rounds as the pads change the loads above them
proc pad_round {round} {
  global block core_clock register_clock
  estimate_parasitics -placement
  set ::lateness {}
  set ::pads 0
  foreach clock [list $core_clock $register_clock] {
    set latest 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival > $latest} {
        set latest $arrival
      }
    }
    least_lateness [$block findNet $clock] $latest
    pad_tree [$block findNet $clock] 0.0
  }
  puts "clock: round $round added $::pads pairs of inverters"
  detailed_placement
}

# a leaf whose registers see a slow edge, from a long spread of wire, gives half of them to a new leaf
proc split_slow_leaves {} {
  global block leaf_slew tree_cell pad_cell clock_cells
  set leaves {}
  foreach leaf $clock_cells {
    if {[[$leaf getMaster] getName] ne $tree_cell} {
      continue
    }
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [clock_output $inst] ne ""} {
        continue
      }
      set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max_rise]
      if {$slew ne "" && $slew > $leaf_slew} {
        lappend leaves $leaf
        break
      }
    }
  }
  foreach leaf $leaves {
    set net [[$leaf findITerm Y] getNet]
    lassign [split_points [sink_points $net] 2] kept moved
    if {![llength $moved]} {
      continue
    }
    set branch [odb::dbNet_create $block [$net getName]_split_[incr ::splits]]

    # the new leaf takes the net above the leaf's pads, and gets pads of its own
    set source [[$leaf findITerm A] getNet]
    while {[[[[$source getFirstOutput] getInst] getMaster] getName] eq $pad_cell} {
      set source [[[[$source getFirstOutput] getInst] findITerm A] getNet]
    }
    clock_cell $tree_cell [$branch getName]_inverter $source $branch {*}[centroid $moved]
    foreach point $moved {
      [lindex $point 0] disconnect
      [lindex $point 0] connect $branch
    }
    lassign [centroid $kept] x y
    $leaf setLocation [expr {round($x) - [[$leaf getMaster] getWidth] / 2}] [expr {round($y)}]
  }
  puts "clock: [llength $leaves] leaves split for slew"
  detailed_placement
}

set_propagated_clock [all_clocks]
for {set round 0} {$round < $pad_rounds} {incr round} {
  pad_round $round
}
for {set round 0} {$round < $split_rounds} {incr round} {
  estimate_parasitics -placement
  split_slow_leaves
  pad_round [expr {$pad_rounds + $round}]
}

# every register and gate must see the clock upright
proc check_parity {net inversions} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst getMaster] in [list $::tree_master $::pad_master]} {
      check_parity [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
    } elseif {$inversions % 2} {
      error "[$inst getName] sees an inverted clock"
    } elseif {[is_gate_cell $inst]} {
      check_parity [[$inst findITerm GCLK] getNet] 0
    }
  }
}
set tree_master [[ord::get_db] findMaster $tree_cell]
set pad_master [[ord::get_db] findMaster $pad_cell]
foreach clock [list $core_clock $register_clock] {
  check_parity [$block findNet $clock] 0
}

foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch $clock_cells
check_placement

# tree report at the slow corner
estimate_parasitics -placement
set reports $::env(FLOW_REPORTS)
report_clock_latency -digits 3 > $reports/4_1_clock_latency.rpt
report_clock_skew -digits 3 >> $reports/4_1_clock_latency.rpt
puts [read [set channel [open $reports/4_1_clock_latency.rpt]]]
close $channel
report_checks -path_delay max -group_path_count 3 -digits 3 > $reports/4_1_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/4_1_hold.rpt
puts "clock: setup worst slack [format %.3f [worst_slack -max]], hold worst slack [format %.3f [worst_slack -min]]"

save_stage 4_1_cts
