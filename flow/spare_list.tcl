source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
set handoff $::env(FLOW_HANDOFF)
set top $::env(FLOW_TOP)
read_kit
read_db $::env(FLOW_RESULTS)/6_final.odb
set block [ord::get_db_block]

proc point_of {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the clock gate that a net lies behind, or free when the walk up the tree reaches the port first
proc branch_of {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return undriven
    }
    if {[string match *sdlclkp* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      return undriven
    }
    set net $input
  }
  return free
}

# leaf nets of each clock by branch, with the points where a wire can join them
set leaves [dict create]
foreach net [$block getNets] {
  foreach clock [list $core_clock $register_clock] {
    if {[string match ${clock}_leaf_* [$net getName]]} {
      set branch [branch_of $net]
      set entry [list [$net getName] $branch [lmap iterm [$net getITerms] { point_of $iterm }]]
      dict lappend leaves $clock $entry
      if {$branch eq "free"} {
        dict lappend leaves $clock/free $entry
      }
    }
  }
}
foreach group [list $core_clock/free $register_clock/free $core_clock] {
  if {![dict exists $leaves $group]} {
    error "no leaf net for $group"
  }
}

# every free spare cell, and each module's free register clock pin; a cell that a fix has wired in has a pin
# off its module's tie net and is no longer offered, while the tie cell stays for the module's other cells
set cells [open $handoff/${top}_spares.tsv w]
puts $cells "instance\tcell\tmodule\tx_um\ty_um\torientation"
set registers [dict create]
set modules_seen [dict create]
set used 0
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
  set name [$inst getName]
  if {![regexp "^${spare_prefix}m(\\d+)_(\\w+)\$" $name -> module role]} {
    continue
  }
  dict set modules_seen $module 1
  set tie ${spare_prefix}m${module}_lo
  set wired 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ne $tie && [$iterm isInputSignal]} {
      set wired 1
    }
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getName] ne $tie && $role ne "tie"} {
      set wired 1
    }
  }
  if {$wired} {
    incr used
    continue
  }
  set origin [$inst getLocation]
  puts $cells [format "%s\t%s\t%d\t%.2f\t%.2f\t%s" $name [[$inst getMaster] getName] [scan $module %d] \
    [ord::dbu_to_microns [lindex $origin 0]] [ord::dbu_to_microns [lindex $origin 1]] [$inst getOrient]]
  if {[$inst findITerm CLK] ne "NULL"} {
    dict set registers [scan $module %d] [point_of [$inst findITerm CLK]]
  }
}
close $cells

# the nearest free leaf of each clock to every module's register, along x plus y
set modules [open $handoff/${top}_spare_modules.tsv w]
set columns {module clock_pin_x_um clock_pin_y_um}
foreach group [list $core_clock/free $register_clock/free $core_clock] {
  set label [string map {/ _} $group]
  lappend columns ${label}_leaf ${label}_branch ${label}_um
}
puts $modules [join $columns \t]
foreach module [lsort -integer [dict keys $registers]] {
  lassign [dict get $registers $module] x y
  set line [format "%d\t%.2f\t%.2f" $module [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  foreach group [list $core_clock/free $register_clock/free $core_clock] {
    set best ""
    foreach leaf [dict get $leaves $group] {
      lassign $leaf net branch points
      foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $net $branch $distance]
        }
      }
    }
    append line [format "\t%s\t%s\t%.1f" [lindex $best 0] [lindex $best 1] [ord::dbu_to_microns [lindex $best 2]]]
  }
  puts $modules $line
}
close $modules
puts "spares: [dict size $modules_seen] modules, $used cells used by a fix, [dict size $registers] free registers\
  listed in ${top}_spares.tsv and ${top}_spare_modules.tsv"
if {[dict size $modules_seen] != $spare_modules} {
  error "[dict size $modules_seen] spare modules in the layout, the plan $spare_modules"
}
