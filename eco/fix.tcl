source $::env(FLOW_SETTINGS)
set start $::env(FIX_START)
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

# a scratch database from the DEF, since nets are held as special wiring here
set_thread_count $fix_threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(FLOW_SRAM_LEF)
read_def $start
set block [ord::get_db_block]

# queries and edits; every net whose connections change is recorded, and one that loses a pin is routed again
set changed [dict create]
set edits {}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "fix: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "fix: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [[find_inst $inst] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "fix: $inst/$pin is not connected"
  }
  return [[$iterm getNet] getName]
}

proc driver_of {name} {
  foreach iterm [[find_net $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "fix: net $name has no driving cell"
}

# the cell's function, by master name patterns, whatever drive repair gave it
proc expect_master {inst patterns} {
  set master [[[find_inst $inst] getMaster] getName]
  foreach pattern $patterns {
    if {[string match $pattern $master]} {
      return
    }
  }
  error "fix: $inst is a $master, not one of $patterns"
}

proc mark {name kind} {
  global changed gained
  if {![dict exists $changed $name] || $kind in {loss new}} {
    dict set changed $name $kind
  }
  if {$kind ne "loss"} {
    dict set gained $name 1
  }
}
set gained [dict create]

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "fix: net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
  mark $name new
  return $name
}

# an open pin, such as a spare's output, joins a net
proc attach {inst pin name} {
  global edits
  set iterm [[find_inst $inst] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "fix: $inst/$pin is connected already"
  }
  $iterm connect [find_net $name]
  mark $name gain
  lappend edits [list $inst $pin - $name]
}

# a pin leaves its net for another; on a spare that net must be the module's tie
set detached {}
proc move {inst pin name {in_use 0}} {
  global edits spare_prefix detached
  set iterm [[find_inst $inst] findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    error "fix: $inst/$pin is open"
  }
  set old [$old getName]
  set box [$iterm getBBox]
  lappend detached [list $old $inst $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {!$in_use && [string match ${spare_prefix}* $inst] && ![regexp "^${spare_prefix}m\[0-9\]+_lo\$" $old]} {
    error "fix: spare pin $inst/$pin is on $old, not on its tie"
  }
  $iterm disconnect
  $iterm connect [find_net $name]
  mark $old loss
  mark $name gain
  lappend edits [list $inst $pin $old $name]
}

# a spare that an earlier fix put to use takes a new net on one of its pins
proc rewire {inst pin name} {
  global spare_prefix
  if {![string match ${spare_prefix}* $inst] || [regexp "^${spare_prefix}m\[0-9\]+_lo\$" [pin_net $inst $pin]]} {
    error "fix: $inst/$pin is not a spare pin in use"
  }
  move $inst $pin $name 1
}

proc place_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# of the nets that carry an input port's value upright through its buffers and inverters, the one whose driver
# stands nearest a cell
proc port_copy {port near} {
  set target [place_of [find_inst $near]]
  set best ""
  set nets [list [list [find_net $port] 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![string match {*__buf_[0-9]*} $master] && ![string match {*__inv_[0-9]*} $master]} {
        continue
      }
      set output [[lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] getNet]
      set parity [expr {($inverted + [string match {*__inv_*} $master]) % 2}]
      lappend nets [list $output $parity]
      if {!$parity} {
        set place [place_of $inst]
        set distance [expr {abs([lindex $place 0] - [lindex $target 0]) + abs([lindex $place 1] - [lindex $target 1])}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list [$output getName] $distance]
        }
      }
    }
  }
  if {$best eq ""} {
    error "fix: no buffered copy of $port"
  }
  return [lindex $best 0]
}

# a register spliced into a scan chain after another, for the chain table
set chain_inserts {}
proc chain_insert {before inst} {
  global chain_inserts
  lappend chain_inserts $before $inst
}

# the start's scan chains, a row for each cell: chain, position, kind, instance and clock net at stitching
set stream [open $::env(FIX_CHAINS)]
set header [gets $stream]
set rows {}
while {[gets $stream line] >= 0} {
  lappend rows [split $line \t]
}
close $stream

# two neighbouring registers of a core chain with the fewest registers, both on the clock net of a given
# register, where a new register costs the least detour
proc chain_link_near {inst like} {
  global rows core_chains
  set clock [lindex [lsearch -inline -exact -index 3 $rows $like] 4]
  set counts [dict create]
  foreach row $rows {
    if {[lindex $row 0] < $core_chains && [lindex $row 2] eq "flop"} {
      dict incr counts [lindex $row 0]
    }
  }
  set fewest [tcl::mathfunc::min {*}[dict values $counts]]
  set chains [dict keys [dict filter $counts value $fewest]]
  set target [place_of [find_inst $inst]]
  set best ""
  foreach from [lrange $rows 0 end-1] to [lrange $rows 1 end] {
    if {[lindex $from 0] ni $chains || [lindex $to 0] != [lindex $from 0] || [lindex $to 1] != [lindex $from 1] + 1} {
      continue
    }
    if {"[lindex $from 2] [lindex $to 2]" ne "flop flop" || [lindex $from 4] ne $clock || [lindex $to 4] ne $clock} {
      continue
    }
    set points [lmap name [list [lindex $from 3] [lindex $to 3]] { place_of [find_inst $name] }]
    set detour 0
    foreach point $points {
      incr detour [expr {abs([lindex $point 0] - [lindex $target 0]) + abs([lindex $point 1] - [lindex $target 1])}]
    }
    lassign $points first second
    incr detour [expr {-abs([lindex $first 0] - [lindex $second 0]) - abs([lindex $first 1] - [lindex $second 1])}]
    if {$best eq "" || $detour < [lindex $best 2]} {
      set best [list [lindex $from 3] [lindex $to 3] $detour]
    }
  }
  if {$best eq ""} {
    error "fix: no link of chains $chains on $clock"
  }
  lrange $best 0 1
}

proc expect_chain_link {before after} {
  if {[pin_net $after SCD] ne [pin_net $before Q]} {
    error "fix: $after does not follow $before in its scan chain"
  }
}

source $::env(FIX_EDITS)

set report [open $reports/1_fix_edits.tsv w]
puts $report "instance\tpin\tstart_net\tfix_net"
foreach edit $edits {
  puts $report [join $edit \t]
}
close $report

# the pins that leave a net, with their boxes, from which the wiring that serves only them can be cut back
set report [open $results/1_fix_detach.tsv w]
puts $report "net\tinstance\tpin\tx_min\ty_min\tx_max\ty_max"
foreach row $detached {
  puts $report [join $row \t]
}
close $report

# and the pins that stay on those nets, where a cut must stop
set report [open $results/1_fix_keep.tsv w]
puts $report "net\tpin\tx_min\ty_min\tx_max\ty_max"
foreach name [lsort -unique [lmap row $detached { lindex $row 0 }]] {
  set net [find_net $name]
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    puts $report "$name\t[$term getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
}
close $report
if {[info exists ::env(FIX_PHASE)] && $::env(FIX_PHASE) eq "edits"} {
  exit
}

# a net whose wiring to its lost pins was cut back keeps the rest: held if it lost pins only, and routed like a
# net that gained a pin where it also gained one or the cut split its wiring
if {[info exists ::env(FIX_TRIMMED)]} {
  set stream [open $::env(FIX_TRIMMED)]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name kind
    if {[dict exists $changed $name] && [dict get $changed $name] eq "loss"} {
      set join [expr {[dict exists $gained $name] || $kind eq "reconnect"}]
      dict set changed $name [expr {$join ? "gain" : "trim"}]
    }
  }
  close $stream
}
set report [open $results/1_fix_nets.tsv w]
puts $report "net\tchange"
dict for {name kind} $changed {
  puts $report "$name\t$kind"
}
close $report
puts "fix: [llength $edits] pins changed on [dict size $changed] nets"

# the chain table of the start with the spliced registers; later positions of their chain move up by one, and
# a lockup latch keeps the position of the register after it
foreach {before inst} $chain_inserts {
  set index [lsearch -exact -index 3 $rows $before]
  if {$index < 0} {
    error "fix: $before is in no scan chain"
  }
  lassign [lindex $rows $index] chain position
  set rows [lmap row $rows {
    if {[lindex $row 0] == $chain && [lindex $row 1] > $position} {
      lset row 1 [expr {[lindex $row 1] + 1}]
    }
    set row
  }]
  set rows [linsert $rows [expr {$index + 1}] [list $chain [expr {$position + 1}] flop $inst [lindex $rows $index 4]]]
}
set stream [open $results/scan_chains.tsv w]
puts $stream $header
foreach row $rows {
  puts $stream [join $row \t]
}
close $stream
puts "fix: scan chain registers spliced in: [expr {[llength $chain_inserts] / 2}]"

# a net that lost a pin is routed again whole; one that only gained pins keeps its wires and gets a branch
dict for {name kind} $changed {
  set wire [[find_net $name] getWire]
  if {$kind eq "loss" && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# every other net is held as special wiring, which the router leaves alone
proc via_origin {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set x_min 1e12
  set y_min 1e12
  foreach box [$via getBoxes] {
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
  }
  list $via [expr {[$shape xMin] - $x_min}] [expr {[$shape yMin] - $y_min}]
}

set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]
      || [dict exists $changed $name] && [dict get $changed $name] ne "trim"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [via_origin $shape] via x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "fix: [llength $held] nets held"

# met4 keeps its shapes: the router may keep the met4 wires of nets that gained a pin, and obstructions
# keep every new wire off met4, with a hole around each kept met4 shape
set top_layer [[ord::get_db] getTech]
set top_layer [$top_layer findLayer $fix_kept_layer]
set margin [expr {round($fix_hole_margin * [$block getDefUnits])}]
set holes {}
dict for {name kind} $changed {
  set wire [[find_net $name] getWire]
  if {$kind ne "gain" || $wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [$shape getTechLayer] eq $top_layer} {
      lappend holes [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
        [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
    }
  }
}
set die [$block getDieArea]
set edges [list [$die xMin] [$die xMax]]
foreach hole $holes {
  lappend edges [lindex $hole 0] [lindex $hole 2]
}
set edges [lsort -integer -unique $edges]
set obstructions 0
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set bottom [$die yMin]
  foreach hole [lsort -integer -index 1 $holes] {
    lassign $hole x_min y_min x_max y_max
    if {$x_min >= $right || $x_max <= $left} {
      continue
    }
    if {$y_min > $bottom} {
      odb::dbObstruction_create $block $top_layer $left $bottom $right $y_min
      incr obstructions
    }
    set bottom [expr {max($bottom, $y_max)}]
  }
  if {$bottom < [$die yMax]} {
    odb::dbObstruction_create $block $top_layer $left $bottom $right [$die yMax]
    incr obstructions
  }
}
puts "fix: [llength $holes] kept $fix_kept_layer shapes, $obstructions obstructions"

# the changed nets alone
set_routing_layers -signal $fix_signal_layers
global_route -verbose
detailed_route -output_drc $reports/1_fix_route_drc.rpt -verbose 1
set violations [check_antennas -report_file $reports/1_fix_antenna.rpt]
puts "fix: antenna violations $violations"

# obstructions and held nets go back; the held nets' start wiring is put back from the start DEF
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $results/1_fix_route.def
