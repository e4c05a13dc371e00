proc read_kit {} {
  global tech_lef cell_lef slow_lib threads
  set_thread_count $threads
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $::env(FLOW_SRAM_LEF)
  read_liberty $slow_lib
  read_liberty $::env(FLOW_SRAM_LIB)
}

proc open_stage {name} {
  read_kit
  read_db $::env(FLOW_RESULTS)/$name.odb
}

proc save_stage {name} {
  write_db $::env(FLOW_RESULTS)/$name.odb
  write_def $::env(FLOW_RESULTS)/$name.def
}

proc macro_role {name} {
  global bank_pattern table_pattern
  if {[regexp $bank_pattern $name -> index]} {
    return bank[scan $index %d]
  }
  if {[regexp $table_pattern $name]} {
    return table
  }
  return ""
}

proc microns {value} {
  ord::microns_to_dbu $value
}

# timing scenes: each mode at the slow corner with maximum RC and at the fast one with minimum RC
proc read_scenes {name} {
  global tech_lef cell_lef slow_lib fast_lib threads modes corner_rc
  set_thread_count $threads
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $::env(FLOW_SRAM_LEF)
  foreach file [list $slow_lib $fast_lib $::env(FLOW_SRAM_LIB)] {
    read_liberty $file
  }
  read_db $::env(FLOW_RESULTS)/$name.odb
  set libraries [dict create slow $slow_lib fast $fast_lib]
  foreach mode [dict keys $modes] {
    set_mode $mode
  }
  foreach mode [dict keys $modes] {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [list [dict get $libraries $corner] $::env(FLOW_SRAM_LIB)]
      scale_rc ${mode}_$corner {*}[dict get $corner_rc $corner]
    }
  }

  # port budgets follow the built tree
  set ::clock_tree_built 1
  set root [file dirname $::env(FLOW_DIR)]
  dict for {mode file} $modes {
    read_sdc -mode $mode $root/$file
  }
}

proc record_rc {kind args} {
  lappend ::rc_calls [list $kind {*}$args]
}

# the platform's wire values, scaled for one scene
proc scale_rc {scene resistance capacitance} {
  global layer_rc_file
  set ::rc_calls {}
  rename set_layer_rc platform_set_layer_rc
  rename set_wire_rc platform_set_wire_rc
  interp alias {} set_layer_rc {} record_rc layer
  interp alias {} set_wire_rc {} record_rc wire
  source $layer_rc_file
  interp alias {} set_layer_rc {}
  interp alias {} set_wire_rc {}
  rename platform_set_layer_rc set_layer_rc
  rename platform_set_wire_rc set_wire_rc
  foreach call $::rc_calls {
    set options [lrange $call 1 end]
    if {[lindex $call 0] eq "wire"} {
      set_wire_rc -corner $scene {*}$options
      continue
    }
    foreach key {-resistance -capacitance} factor [list $resistance $capacitance] {
      set at [lsearch $options $key]
      if {$at >= 0} {
        lset options $at+1 [expr {[lindex $options $at+1] * $factor}]
      }
    }
    set_layer_rc -corner $scene {*}$options
  }
}

# slack by scene, clock tree, slew and load, cells and banned cells of a stage
proc report_scenes {stage} {
  global banned_cells modes
  set reports $::env(FLOW_REPORTS)
  set block [ord::get_db_block]
  set summary [open $reports/${stage}_summary.txt w]
  foreach mode [dict keys $modes] {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      puts $summary [format "%-12s setup_wns %7.3f setup_tns %9.3f hold_wns %7.3f hold_tns %9.3f" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
      report_checks -scenes $scene -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup_$scene.rpt
      report_checks -scenes $scene -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/${stage}_hold_$scene.rpt
    }
  }
  report_clock_latency -scenes func_slow -digits 3 > $reports/${stage}_clock.rpt
  report_clock_skew -scenes func_slow -digits 3 >> $reports/${stage}_clock.rpt
  report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 3 > $reports/${stage}_limits.rpt
  set violators 0
  set channel [open $reports/${stage}_limits.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match *VIOLATED* $line]} {
      incr violators
    }
  }
  close $channel
  puts $summary "limit_violations $violators"

  set banned {}
  set area 0.0
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getName] ni $::fill_cells} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    }
    foreach pattern $banned_cells {
      if {[string match $pattern [$master getName]]} {
        dict incr banned [$master getName]
      }
    }
  }
  puts $summary "instances [llength [$block getInsts]]"
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($units * $units)}]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight]) / ($units * $units)}]
    }
  }
  puts $summary "cell_area_um2 [format %.0f $area]"
  puts $summary "utilization_pct [format %.1f [expr {100.0 * ($area + $macro_area) / $core_area}]]"
  puts $summary "banned_cells [tcl::mathop::+ 0 {*}[dict values $banned]] $banned"
  close $summary
  puts [read [set channel [open $reports/${stage}_summary.txt]]]
  close $channel
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {points} {
  list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / double([llength $points])}]
}

# balanced recursive bisection across the longer side
proc split_points {points parts} {
  if {$parts <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set first [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first / $parts}]
  concat [split_points [lrange $sorted 0 $cut-1] $first] [split_points [lrange $sorted $cut end] [expr {$parts - $first}]]
}
