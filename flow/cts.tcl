source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
open_stage 3_2_stitch
read_sdc $::env(FLOW_SDC_FILE)
source $layer_rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $banned_cells $platform_dont_use]

set block [ord::get_db_block]
set die [$block getDieArea]
set clock_cells {}
set tree_cells [dict create]
set intended [dict create]
set serial 0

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
  dict set ::tree_cells $name 1
  dict set ::intended $name [list $x $y]
  return $inst
}

proc report_moves {} {
  set moved {}
  foreach inst $::clock_cells {
    lassign [dict get $::intended [$inst getName]] x y
    set box [$inst getBBox]
    lappend moved [list [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs([$box yMin] - $y)) / 1000.0}] [$inst getName]]
  }
  set moved [lsort -real -decreasing -index 0 $moved]
  set far [lmap entry $moved { expr {[lindex $entry 0] > 20.0 ? [lindex $entry 1] : [continue]} }]
  puts "clock: [llength $far] tree cells moved over 20 um in legalization, farthest [lindex $moved 0]"
}

proc tree_stage {master clock kind input x y} {
  set name ${clock}_${kind}_[incr ::serial]
  set net [odb::dbNet_create $::block $name]
  clock_cell $master ${name}_cell $input $net $x $y
  return $net
}

proc is_gate_cell {inst} {
  string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sink_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [pin_point $iterm]
    }
  }
  return $points
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc path_length {points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + [distance $from $to]}]
  }
  return $length
}

proc along {points length} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set piece [distance $from $to]
    if {$length <= $piece && $piece > 0} {
      set share [expr {$length / $piece}]
      return [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
    }
    set length [expr {$length - $piece}]
  }
  return [lindex $points end]
}

# inverters spread evenly along a path, the first at its start; the smaller one drives the short pieces
proc chain {clock kind net points count {first ""}} {
  set length [path_length $points]
  set piece [expr {$count > 0 ? $length / $count : 0}]
  for {set index 0} {$index < $count} {incr index} {
    set master [expr {$piece > [microns $::short_span] ? $::tree_cell : $::short_tree_cell}]
    if {$index == 0 && $first ne ""} {
      set master $first
    }
    set net [tree_stage $master $clock $kind $net {*}[along $points [expr {$index * $piece}]]]
  }
  return $net
}

proc span_count {length} {
  expr {max(1, int(ceil(double($length) / [microns $::tree_span])))}
}

# input capacitance of a sink, in pF at the slow corner
proc pin_load {iterm} {
  set key [[$iterm getInst] getMaster]/[[$iterm getMTerm] getName]
  if {![dict exists $::pin_loads $key]} {
    dict set ::pin_loads $key [get_property [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] capacitance]
  }
  dict get $::pin_loads $key
}
set pin_loads [dict create]

# load of one leaf net: its pins and a wire of about 0.75 sqrt(n A) plus half the box's perimeter
proc cluster_load {points} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set wire [expr {0.75 * sqrt([llength $points] * $width * $height) + ($width + $height) / 2.0}]
  expr {[tcl::mathop::+ 0.0 {*}[lmap point $points { pin_load [lindex $point 0] }]] + $wire * $::leaf_wire_load}
}

proc input_load {master} {
  get_property [get_lib_pins */$master/A] capacitance
}

# wire of a star from the centroid of a group of leaves, in um
proc group_wire {group} {
  lassign [centroid $group] x y
  expr {[tcl::mathop::+ 0.0 {*}[lmap leaf $group { expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)} }]] / 1000.0}
}

# the load that a spare register and its wire would add to a cluster that holds the free sink nearest to it
proc spare_join {points} {
  set join 0.0
  foreach point $points {
    if {[dict exists $::spare_neighbours [lindex $point 0]]} {
      set join [expr {max($join, [dict get $::spare_neighbours [lindex $point 0]])}]
    }
  }
  return $join
}

# clusters of bounded count, size and load
proc clusters {points} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set size [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set bound [expr {min($::leaf_load, $::spare_join_load - [spare_join $points])}]
  if {[llength $points] == 1 || ([llength $points] <= $::leaf_sinks && $size <= [microns $::leaf_span] &&
      [cluster_load $points] <= $bound)} {
    return [list $points]
  }
  concat {*}[lmap part [split_points $points 2] { clusters $part }]
}

# the smaller leaf buffer for a light cluster, with room for a spare register that may join it, but never for an
# SRAM's clock pin, whose wire runs along the macro
proc leaf_master {points} {
  foreach point $points {
    if {[[[[lindex $point 0] getInst] getMaster] isBlock]} {
      return $::leaf_cell
    }
  }
  expr {[cluster_load $points] + [spare_join $points] <= $::small_leaf_load ? $::small_leaf_cell : $::leaf_cell}
}

# last level: groups of leaves, each leaf a buffer sized by its load
proc terminal {clock net points} {
  global tree_cell terminal_leaves
  set leaves [lmap group [clusters $points] { list $group {*}[centroid $group] }]
  foreach group [split_points $leaves [expr {int(ceil([llength $leaves] / double($terminal_leaves)))}]] {
    set masters [lmap leaf $group { leaf_master [lindex $leaf 0] }]
    set load [expr {[tcl::mathop::+ 0.0 {*}[lmap master $masters { input_load $master }]] + [group_wire $group] * $::leaf_wire_load}]
    set master [expr {$load <= $::small_terminal_load ? $::short_tree_cell : $tree_cell}]
    set driver [tree_stage $master $clock terminal $net {*}[centroid $group]]
    foreach leaf $group master $masters {
      lassign $leaf sinks x y
      set feed [tree_stage $master $clock leaf $driver $x $y]
      foreach point $sinks {
        [lindex $point 0] connect $feed
      }
      dict lappend ::leaf_nets $clock $feed
    }
  }
}

proc box_centre {box} {
  lassign $box x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

# one level: an inverter at the node for each half that holds sinks
proc grow {clock net node box axes points {first ""}} {
  if {![llength $axes]} {
    terminal $clock $net $points
    return
  }
  lassign $box x0 y0 x1 y1
  if {[lindex $axes 0] eq "x"} {
    set middle [expr {($x0 + $x1) / 2.0}]
    set halves [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
    set index 1
  } else {
    set middle [expr {($y0 + $y1) / 2.0}]
    set halves [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
    set index 2
  }
  set low {}
  set high {}
  foreach point $points {
    if {[lindex $point $index] < $middle} {
      lappend low $point
    } else {
      lappend high $point
    }
  }
  foreach half $halves part [list $low $high] {
    if {![llength $part]} {
      continue
    }
    set child [box_centre $half]
    set end [chain $clock edge $net [list $node $child] [span_count [distance $node $child]] $first]
    grow $clock $end $child $half [lrange $axes 1 end] $part
  }
}

# halvings down to the terminal box, and the inverters from the root to a leaf
proc region_axes {box} {
  lassign $box x0 y0 x1 y1
  set width [expr {($x1 - $x0) / 1000.0}]
  set height [expr {($y1 - $y0) / 1000.0}]
  set axes {}
  set depth 1
  while {$width * $height > $::terminal_area || max($width, $height) > $::terminal_side} {
    if {$width >= $height} {
      lappend axes x
      incr depth [span_count [microns [expr {$width / 4.0}]]]
      set width [expr {$width / 2.0}]
    } else {
      lappend axes y
      incr depth [span_count [microns [expr {$height / 4.0}]]]
      set height [expr {$height / 2.0}]
    }
  }
  list $axes $depth
}

# macro rows: the band between them, the strips outside them and the channels across them
set rows {north {} south {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set row [expr {([$box yMin] + [$box yMax]) / 2 > ([$die yMin] + [$die yMax]) / 2 ? "north" : "south"}]
    dict lappend rows $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]
set channels {}
set middles {}
set edges {}
foreach row {north south} {
  set macros [lsort -integer -index 0 [dict get $rows $row]]
  set left [$core xMin]
  set gaps {}
  foreach macro $macros {
    lappend gaps [expr {($left + [lindex $macro 0]) / 2}]
    set left [lindex $macro 2]
  }
  lappend gaps [expr {($left + [$core xMax]) / 2}]
  dict set channels $row $gaps
  set bottom [tcl::mathfunc::min {*}[lmap macro $macros { lindex $macro 1 }]]
  set top [tcl::mathfunc::max {*}[lmap macro $macros { lindex $macro 3 }]]
  dict set middles $row [expr {($bottom + $top) / 2}]
  dict set edges $row [list $bottom $top]
}
set heights [dict create \
  south [list [$core yMin] [lindex [dict get $edges south] 0]] \
  band [list [lindex [dict get $edges south] 1] [lindex [dict get $edges north] 0]] \
  north [list [lindex [dict get $edges north] 1] [$core yMax]]]

proc region_of {point} {
  set y [lindex $point 2]
  if {$y >= [dict get $::middles north]} {
    return north
  }
  if {$y <= [dict get $::middles south]} {
    return south
  }
  return band
}

# from the centre to a strip's root through the nearest channel
proc feed_path {centre root region} {
  if {$region eq "band"} {
    return [list $centre $root]
  }
  set best ""
  foreach x [dict get $::channels $region] {
    set length [expr {abs($x - [lindex $centre 0]) + abs($x - [lindex $root 0])}]
    if {$best eq "" || $length < [lindex $best 1]} {
      set best [list $x $length]
    }
  }
  set x [lindex $best 0]
  list $centre [list $x [lindex $centre 1]] [list $x [lindex $root 1]] $root
}

# levels and feed of a region's tree
# below the two inverters at the centre every path needs an even count, and a buffer at the head of a feed, or of
# the first level where there is no feed, turns the count without costing a level
proc plan_region {box region centre} {
  lassign [region_axes $box] axes depth
  set path [feed_path $centre [box_centre $box] $region]
  set length [path_length $path]
  set count [expr {$length > 0 ? [span_count $length] : 0}]
  set first ""
  set turn ""
  if {($count + $depth) % 2} {
    if {$count > 0} {
      set first $::root_cell
    } elseif {[llength $axes]} {
      set turn $::root_cell
    } else {
      incr count
    }
  }
  list $axes $path $count $first $turn
}

# the box of the sinks in each region, as high as the region where they spread across it
# the SRAMs' clock pins lie at their edges, so they join the nearest box and do not stretch it, unless a region
# holds nothing else
proc region_boxes {points} {
  set spans [dict create]
  foreach pass {cells macros} {
    foreach point $points {
      set macro [[[[lindex $point 0] getInst] getMaster] isBlock]
      set region [region_of $point]
      if {$pass eq "cells" ? $macro : (!$macro || [dict exists $spans $region])} {
        continue
      }
      lassign $point iterm x y
      if {[dict exists $spans $region]} {
        lassign [dict get $spans $region] x0 y0 x1 y1
        dict set spans $region [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      } else {
        dict set spans $region [list $x $y $x $y]
      }
    }
  }
  set boxes [dict create]
  dict for {region span} $spans {
    lassign [dict get $::heights $region] low high
    lassign $span x0 y0 x1 y1
    if {$y0 < $high && $y1 > $low} {
      set low [expr {max($low, $y0)}]
      set high [expr {min($high, $y1)}]
    }
    dict set boxes $region [list $x0 $low $x1 $high]
  }
  return $boxes
}

# every branch, the free one and one behind each clock gate, gets its own tree in each region over the box of
# its own sinks there, all gates stand at the centre, and the pads even out what the boxes leave
proc build_clock {clock} {
  global block die tree_cell trunk_entry
  set port [$block findNet $clock]

  # branches
  set branches [dict create]
  set gates {}
  foreach point [sink_points $port] {
    set inst [[lindex $point 0] getInst]
    if {[is_gate_cell $inst]} {
      lappend gates $inst
      dict set branches [$inst getName] [sink_points [[$inst findITerm GCLK] getNet]]
    } else {
      dict lappend branches free $point
    }
  }
  foreach points [dict values $branches] {
    foreach point $points {
      if {[is_gate_cell [[lindex $point 0] getInst]]} {
        error "clock gate [[[lindex $point 0] getInst] getName] stands behind another"
      }
      [lindex $point 0] disconnect
    }
  }
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
  }

  # the free sink nearest each spare register, whose leaf a fix would take that register's clock from
  set free [lmap point [dict get $branches free] { expr {[[[[lindex $point 0] getInst] getMaster] isBlock] ? [continue] : $point} }]
  set reached 0
  foreach spare $::spare_registers {
    set nearest ""
    foreach point $free {
      set distance [distance [lrange $point 1 2] $spare]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list [lindex $point 0] $distance]
      }
    }
    if {$nearest ne "" && [lindex $nearest 1] <= [microns $::spare_reach]} {
      lassign $nearest iterm length
      set join [expr {$length / 1000.0 * $::leaf_wire_load + $::spare_clock_load}]
      if {![dict exists $::spare_neighbours $iterm] || [dict get $::spare_neighbours $iterm] < $join} {
        dict set ::spare_neighbours $iterm $join
      }
      incr reached
    }
  }
  puts "clock: $clock, [llength $::spare_registers] spare registers, $reached within reach of a free sink"

  set boxes [region_boxes [concat {*}[dict values $branches]]]
  set centre [box_centre [dict get $boxes [expr {[dict exists $boxes band] ? "band" : [lindex [dict keys $boxes] 0]}]]]

  # trunk
  set pin [[lindex [[lindex [$port getBTerms] 0] getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set entry [microns $trunk_entry]
  set edges [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
  switch $edge {
    west { set start [list [expr {$x + $entry}] $y] }
    east { set start [list [expr {$x - $entry}] $y] }
    south { set start [list $x [expr {$y + $entry}]] }
    north { set start [list $x [expr {$y - $entry}]] }
  }
  if {$edge in {south north}} {
    set trunk [list $start [list [lindex $start 0] [lindex $centre 1]] $centre]
  } else {
    set trunk [list $start [list [lindex $centre 0] [lindex $start 1]] $centre]
  }

  # the gates need the clock upright: a buffer at the pin and an even count of inverters
  set trunk_count [span_count [path_length $trunk]]
  if {($trunk_count - 1) % 2} {
    incr trunk_count
  }
  set hub [chain $clock trunk $port $trunk $trunk_count $::root_cell]

  # centre: the gates, then two inverters on every branch
  # the free branch takes the clock straight from the trunk, because its tree carries the most sinks and would
  # otherwise set the insertion, and the pads bring it level with the gated branches
  lassign $centre x y
  dict for {branch points} $branches {
    if {$branch eq "free"} {
      set net $hub
    } else {
      set gate [$block findInst $branch]
      [$gate findITerm CLK] connect $hub
      $gate setLocation [expr {round($x) - [[$gate getMaster] getWidth] / 2}] [expr {round($y)}]
      $gate setPlacementStatus PLACED
      set net [[$gate findITerm GCLK] getNet]
    }
    set net [tree_stage $::follower_cell $clock follower $net $x $y]
    set top [tree_stage $tree_cell $clock top $net $x $y]

    # the branch's tree in each region, in a box of its own sinks where the region is one of the fitted ones
    set parts [dict create]
    foreach point $points {
      dict lappend parts [region_of $point] $point
    }
    set fitted [region_boxes $points]
    dict for {region part} $parts {
      set box [dict get [expr {$region in $::fitted_regions ? $fitted : $boxes}] $region]
      lassign [plan_region $box $region $centre] axes path count first turn
      set root [chain $clock feed $top $path $count $first]
      grow $clock $root [box_centre $box] $box $axes $part $turn
      puts "clock: $clock branch $branch, [llength $part] sinks in $region, box\
        [lmap value $box { format %.0f [expr {$value / 1000.0}] }], levels [join $axes {}], feed of $count"
    }
  }
}

# the spare modules' registers, whose clock pins are tied off
set spare_registers {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}m*_dff [$inst getName]]} {
    lappend spare_registers [lrange [pin_point [$inst findITerm CLK]] 1 2]
    set spare_clock_load [pin_load [$inst findITerm CLK]]
  }
}
set spare_neighbours [dict create]

set leaf_nets [dict create]
foreach clock [list $core_clock $register_clock] {
  build_clock $clock
}
puts "clock: [llength $clock_cells] clock cells"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
report_moves

proc clock_output {inst} {
  if {[dict exists $::tree_cells [$inst getName]]} {
    return [[$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]] getNet]
  }
  if {[is_gate_cell $inst]} {
    return [[$inst findITerm GCLK] getNet]
  }
  return ""
}

# the lockup latches take the falling edge, half a period on
proc active_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[[$iterm getMTerm] getName] ne "GATE_N"} {
    return [get_property $pin arrival_max_rise]
  }
  set arrival [get_property $pin arrival_max_fall]
  expr {$arrival eq "" ? "" : $arrival - $::half_period}
}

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
      set arrival [active_arrival $iterm]
      set value [expr {$arrival eq "" ? Inf : $latest - $arrival}]
    }
    set least [expr {min($least, $value)}]
    dict set ::lateness $iterm $value
  }
  return $least
}

# pads ahead of each tree cell whose sinks are all early, from the top down
proc pad_tree {clock net owed} {
  global pad_delay first_pad_cell second_pad_cell
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $::lateness $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    set output [clock_output $inst]
    if {$output eq ""} {
      continue
    }
    set pairs [expr {[is_gate_cell $inst] ? 0 : int(floor(([dict get $::lateness $iterm] - $owed - $::pad_margin) / $pad_delay))}]
    if {$pairs > 0} {
      lassign [centre $inst] x y
      set feed $net
      $iterm disconnect
      for {set index 0} {$index < $pairs} {incr index} {
        set feed [tree_stage $first_pad_cell $clock pad $feed $x $y]
        set feed [tree_stage $second_pad_cell $clock pad $feed $x $y]
      }
      $iterm connect $feed
      incr ::pads $pairs
    }
    pad_tree $clock $output [expr {$owed + max(0, $pairs) * $pad_delay}]
  }
}

proc latest_arrival {clock} {
  set latest 0.0
  foreach net [dict get $::leaf_nets $clock] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set arrival [active_arrival $iterm]
        if {$arrival ne "" && $arrival > $latest} {
          set latest $arrival
        }
      }
    }
  }
  return $latest
}

# balance, in rounds as the pads change the loads above them
set_propagated_clock [all_clocks]
for {set round 0} {$round < $pad_rounds} {incr round} {
  estimate_parasitics -placement
  set pads 0
  foreach clock [list $core_clock $register_clock] {
    set lateness {}
    set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set latest [latest_arrival $clock]
    least_lateness [$block findNet $clock] $latest
    pad_tree $clock [$block findNet $clock] 0.0
    puts "clock: round $round, $clock latest sink at [format %.3f $latest] ns"
  }
  puts "clock: round $round added $pads pairs of inverters"
  detailed_placement
}

# every register and gate must see the clock upright
proc check_parity {net inversions} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $::tree_cells [$inst getName]]} {
      check_parity [[$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]] getNet] \
        [expr {$inversions + [string match *clkinv* $master]}]
    } elseif {$inversions % 2} {
      error "[$inst getName] sees an inverted clock"
    } elseif {[is_gate_cell $inst]} {
      check_parity [[$inst findITerm GCLK] getNet] 0
    }
  }
}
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
file mkdir $reports
report_clock_latency -digits 3 > $reports/4_1_clock_latency.rpt
report_clock_skew -digits 3 >> $reports/4_1_clock_latency.rpt
puts [read [set channel [open $reports/4_1_clock_latency.rpt]]]
close $channel
report_checks -path_delay max -group_path_count 3 -digits 3 > $reports/4_1_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/4_1_hold.rpt
puts "clock: setup worst slack [format %.3f [worst_slack -max]], hold worst slack [format %.3f [worst_slack -min]]"

save_stage 4_1_cts
