source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
open_stage 2_5_spares
read_sdc $::env(FLOW_SDC_FILE)
source $layer_rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $banned_cells $platform_dont_use $clock_cells]

global_placement -timing_driven -density $place_density -random_seed $place_seed

# registers that release the core reset by region, each with the cells after it at the centre of the registers
# that it resets, because placement otherwise keeps them beside their common driver and their nets span the die
proc release_loads {net} {
  global release_cells
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend points [centre $inst]
      continue
    }
    lappend release_cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend points {*}[release_loads [$output getNet]]
      }
    }
  }
  return $points
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match $reset_release [$inst getName]]} {
    continue
  }
  set release_cells [list $inst]
  set points [release_loads [[$inst findITerm Q] getNet]]
  if {![llength $points]} {
    error "[$inst getName] resets no register"
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
  foreach cell $release_cells {
    $cell setLocation $x $y
  }
  puts "place: [$inst getName] and [expr {[llength $release_cells] - 1}] cells at ([format %.1f [expr {$x / 1000.0}]], [format %.1f [expr {$y / 1000.0}]]) um, [llength $points] registers"
}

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
