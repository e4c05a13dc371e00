source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
open_stage 3_place
read_sdc $::env(FLOW_SDC_FILE)
source $layer_rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $banned_cells $platform_dont_use $clock_cells]

set db [ord::get_db]
set block [ord::get_db_block]
set enable [$block findNet $scan_enable_port]

# clock root of a net, through the clock gates
proc clock_root {net} {
  while {[$net getBTerms] eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} {
      error "clock net [$net getName] has no gate or port behind it"
    }
    set net [[$driver findITerm CLK] getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

# registers by clock domain and clock net
set domains {}
set registers 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  dict lappend domains [clock_root $net] $inst
  incr registers
}
if {[lsort [dict keys $domains]] ne [lsort [list $core_clock $register_clock]]} {
  error "registers on clocks [dict keys $domains], expected $core_clock and $register_clock"
}

# a synchronizer's first stage travels with its second, so that it feeds nothing else and ends no chain
set followers {}
foreach inst [concat {*}[dict values $domains]] {
  set name [$inst getName]
  if {[regexp [format {^(.*)\.%s(.*)$} $synchronizer_first] $name -> head tail]} {
    set second [$block findInst $head.$synchronizer_second$tail]
    if {$second eq "NULL"} {
      error "synchronizer stage $name has no second stage"
    }
    dict set followers $name $second
  }
}
set seconds [lmap second [dict values $followers] { $second getName }]

# one serpentine across a group's registers, in bands, from the corner nearest the previous end
proc serpentine {members followers seconds previous} {
  set points {}
  foreach inst $members {
    if {[$inst getName] ni $seconds} {
      lappend points [list $inst {*}[centre $inst]]
    }
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set bands [expr {max(1, round(sqrt([llength $points] * double($height) / $width)))}]
  set best {}
  foreach flip_x {0 1} {
    foreach flip_y {0 1} {
      set sorted {}
      set bottom [tcl::mathfunc::min {*}$ys]
      foreach point $points {
        lassign $point inst x y
        set band [expr {min($bands - 1, int(($y - $bottom) * $bands / $height))}]
        if {$flip_y} {
          set band [expr {$bands - 1 - $band}]
        }
        set key [expr {($band % 2) ^ $flip_x ? -$x : $x}]
        lappend sorted [list $band $key $inst $x $y]
      }
      set sorted [lsort -integer -index 0 [lsort -real -index 1 $sorted]]
      set start [lindex $sorted 0]
      set gap [expr {$previous eq "" ? 0 : abs([lindex $start 3] - [lindex $previous 0]) + abs([lindex $start 4] - [lindex $previous 1])}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $sorted]
      }
    }
  }
  set order {}
  foreach entry [lindex $best 1] {
    set inst [lindex $entry 2]
    lappend order $inst
    if {[dict exists $followers [$inst getName]]} {
      lappend order [dict get $followers [$inst getName]]
    }
  }
  return $order
}

# groups in nearest-neighbour order from the east edge, where the scan ports lie
proc domain_order {members followers seconds start} {
  set groups {}
  foreach inst $members {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {net group} $groups {
    set xs [lmap inst $group { lindex [centre $inst] 0 }]
    set ys [lmap inst $group { lindex [centre $inst] 1 }]
    dict set centres $net [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set order {}
  set here $start
  while {[dict size $centres]} {
    set nearest ""
    dict for {net point} $centres {
      set gap [expr {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}]
      if {$nearest eq "" || $gap < $best} {
        set nearest $net
        set best $gap
      }
    }
    set run [serpentine [dict get $groups $nearest] $followers $seconds $here]
    lappend order {*}$run
    set here [centre [lindex $run end]]
    dict unset centres $nearest
  }
  return $order
}

set die [$block getDieArea]
set east [list [$die xMax] [expr {([$die yMin] + [$die yMax]) / 2}]]
set core_order [domain_order [dict get $domains $core_clock] $followers $seconds $east]
set register_order [domain_order [dict get $domains $register_clock] $followers $seconds $east]

# chains 0 to 7 share the core registers to within one; a cut never parts a synchronizer's stages
set chains {}
set total [llength $core_order]
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  if {[dict exists $followers [[lindex $core_order $last] getName]]} {
    incr last
  }
  lappend chains [lrange $core_order $first $last]
  set first [expr {$last + 1}]
}
lappend chains $register_order

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  $bterm getNet
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster $scan_port_buffer]
set lockup_master [$db findMaster $lockup_cell]
set listing [open $::env(FLOW_RESULTS)/scan_chains.tsv w]
puts $listing "chain\tposition\tkind\tinstance\tclock_net"
set lockups 0

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]

  # scan_in through a port buffer to the first register
  set input [port_net scan_in\[$chain\]]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set feed [odb::dbNet_create $block scan_in_$chain\_buffered]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $feed
  set pin [lindex [[lindex [$input getBTerms] 0] getBPins] 0]
  place_near $buffer [[$pin getBBox] xMin] [[$pin getBBox] yMin]

  set position 0
  set previous ""
  foreach inst $members {
    set clock [[$inst findITerm CLK] getNet]
    if {$previous ne "" && [[$previous findITerm CLK] getNet] ne $clock} {

      # lockup latch, open while the launching clock is low
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$lockups]
      set held [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
      [$latch findITerm D] connect $feed
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $held
      lassign [centre $previous] x1 y1
      lassign [centre $inst] x2 y2
      place_near $latch [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
      puts $listing "$chain\t$position\tlockup\t[string map {\\ {}} [$latch getName]]\t[[[$previous findITerm CLK] getNet] getName]"
      set feed $held
      incr lockups
    }
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $feed
    puts $listing "$chain\t$position\tflop\t[string map {\\ {}} [$inst getName]]\t[$clock getName]"
    set feed [[$inst findITerm Q] getNet]
    set previous $inst
    incr position
  }

  # the tie behind scan_out gives way to the last register
  set output [port_net scan_out\[$chain\]]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set tie [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $feed
  if {[llength [$tie getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
  }
  puts "scan: chain $chain holds $position registers"
}
close $listing
puts "scan: $registers registers in [llength $chains] chains, $lockups lockup latches"

# scan_en: the buffers and inverters that placement put in give way to a tree by location
proc enable_loads {net inversions} {
  global enable_points enable_cells
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(buf|inv)_[0-9]+$} $master -> kind]} {
      lappend enable_cells $inst
      set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      enable_loads $output [expr {$inversions + ($kind eq "inv")}]
      continue
    }
    if {$inversions % 2} {
      error "[$inst getName] takes scan_en inverted"
    }
    lappend enable_points [list $iterm {*}[centre $inst]]
  }
}

# buffers along the way from a tree buffer to one of its branches where they lie further apart than the span,
# because such a net kept a slew of 1.29 ns after routing, beyond the frozen design's 10% margin, and the
# tree's cells are kept from repair
proc enable_feed {net parent child name} {
  global block enable_buffer enable_cells enable_span
  lassign $parent px py
  lassign $child cx cy
  set across [expr {abs($cx - $px)}]
  set length [expr {$across + abs($cy - $py)}]
  set count [expr {int(ceil($length / double([microns $enable_span]))) - 1}]
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * $step / double($count + 1)}]
    if {$along <= $across} {
      set x [expr {$px + ($cx > $px ? $along : -$along)}]
      set y $py
    } else {
      set x $cx
      set y [expr {$py + ($cy > $py ? $along - $across : $across - $along)}]
    }
    set feed [odb::dbNet_create $block ${name}_feed_$step]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $enable_buffer] [$feed getName]_buffer]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $feed
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend enable_cells $inst
    set net $feed
  }
  return $net
}

# leaf groups are halved again until none spans more than the leaf span, along x plus y, because registers of
# one unit can lie far apart and a leaf's wire is kept from repair too
proc compact_groups {groups} {
  set result {}
  foreach group $groups {
    set xs [lmap point $group { lindex $point 1 }]
    set ys [lmap point $group { lindex $point 2 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] > 1 && $span > [microns $::enable_leaf_span]} {
      set result [concat $result [compact_groups [split_points $group 2]]]
    } else {
      lappend result $group
    }
  }
  return $result
}

# buffers at the centres of their groups; those of the first level stand halfway from the pin, so that no
# wire from the pin's buffer crosses the die
proc enable_tree {net points depth parent {source ""}} {
  global block enable_leaf enable_buffer enable_leaf_buffer enable_cells
  foreach point $points {
    [lindex $point 0] disconnect
  }
  if {$depth == 0} {
    foreach point $points {
      [lindex $point 0] connect $net
    }
    return
  }
  set parts [expr {max(1, int(ceil(pow([llength $points] / double($enable_leaf), 1.0 / $depth))))}]
  set index 0
  set groups [split_points $points $parts]
  if {$depth == 1} {
    set groups [compact_groups $groups]
  }
  foreach group $groups {
    if {![llength $group]} {
      continue
    }
    set branch [odb::dbNet_create $block [$net getName]_$index]
    set master [[ord::get_db] findMaster [expr {$depth == 1 ? $enable_leaf_buffer : $enable_buffer}]]
    set inst [odb::dbInst_create $block $master [$branch getName]_buffer]
    lassign [centroid $group] x y
    if {$source ne ""} {
      set x [expr {($x + [lindex $source 0]) / 2}]
      set y [expr {($y + [lindex $source 1]) / 2}]
    }
    [$inst findITerm A] connect [enable_feed $net $parent [list $x $y] [$branch getName]]
    [$inst findITerm X] connect $branch
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend enable_cells $inst
    enable_tree $branch $group [expr {$depth - 1}] [list $x $y]
    incr index
  }
}

set enable_points {}
set enable_cells {}
enable_loads $enable 0
foreach inst $enable_cells {
  set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
  set net [$output getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set removed [llength $enable_cells]
set enable_cells {}
set pin [[lindex [[lindex [$enable getBTerms] 0] getBPins] 0] getBBox]
set root [odb::dbNet_create $block ${scan_enable_port}_tree]
set inst [odb::dbInst_create $block [$db findMaster $enable_buffer] ${scan_enable_port}_buffer]
[$inst findITerm A] connect $enable
[$inst findITerm X] connect $root
$inst setLocation [$pin xMin] [$pin yMin]
$inst setPlacementStatus PLACED
lappend enable_cells $inst
enable_tree $root $enable_points $enable_depth [list [$pin xMin] [$pin yMin]] [list [$pin xMin] [$pin yMin]]
puts "scan: scan_en drives [llength $enable_points] pins through [llength $enable_cells] buffers, in place of $removed"

# new scan wires, then legal sites
estimate_parasitics -placement
repair_design
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
set_dont_touch $enable_cells

save_stage 3_2_stitch
write_verilog $::env(FLOW_RESULTS)/3_2_stitch.v
