source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
open_stage 2_5_spares
read_sdc $::env(FLOW_SDC_FILE)
source $layer_rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $banned_cells $platform_dont_use $clock_cells]

global_placement -timing_driven -density $place_density -random_seed $place_seed

# the registers that a net reaches through logic, and the logic cells on the way in moved_cells
proc fanout_registers {net} {
  global moved_cells
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend registers $inst
      continue
    }
    lappend moved_cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend registers {*}[fanout_registers [$output getNet]]
      }
    }
  }
  return $registers
}

# registers that release the core reset by region, each with the cells after it at the centre of the registers
# that it resets, because placement otherwise keeps them beside their common driver and their nets span the die
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match $reset_release [$inst getName]]} {
    continue
  }
  set moved_cells [list $inst]
  set points [lmap register [fanout_registers [[$inst findITerm Q] getNet]] { centre $register }]
  if {![llength $points]} {
    error "[$inst getName] resets no register"
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
  foreach cell $moved_cells {
    $cell setLocation $x $y
  }
  puts "place: [$inst getName] and [expr {[llength $moved_cells] - 1}] cells at ([format %.1f [expr {$x / 1000.0}]], [format %.1f [expr {$y / 1000.0}]]) um, [llength $points] registers"
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# registers that capture SRAM read data, with the logic before them, at the pin that they take, because the data
# leaves the macro after the falling edge and has half the period
set captured 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {![matches_any $pin $read_capture]} {
      continue
    }
    set moved_cells {}
    set registers [fanout_registers [$iterm getNet]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach cell [concat $moved_cells $registers] {
      $cell setLocation $x $y
    }
    incr captured [llength $registers]
  }
}
puts "place: $captured SRAM read registers at their pins"

# port buffers, then slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# legal sites; conb_1 beside some cells breaks npc.2 unless it keeps a site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

save_stage 3_place
write_verilog $::env(FLOW_RESULTS)/3_place.v
