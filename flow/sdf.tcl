source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
set corner $::env(FLOW_CORNER)
set results $::env(FLOW_RESULTS)
set handoff $::env(FLOW_HANDOFF)

# one corner a session, like the timing views
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(FLOW_SRAM_LEF)
read_liberty [dict get $view_corners $corner library]
read_liberty $::env(FLOW_SRAM_LIB)
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $results/6_final_[dict get $view_corners $corner rc].spef

# arcs from the case-analysis inputs and from the resets get their delays too, since the timing simulation
# shifts and resets
write_sdf -compute_unused_arcs -no_timestamp -digits 4 $handoff/$::env(FLOW_TOP)_$corner.sdf

# mean clock arrivals, the reference of every port budget
set info [open $::env(FLOW_SDF_INFO) w]
foreach clock {core_clk reg_clk} {
  puts $info "arrival $clock [format %.4f [mean_clock_arrival $clock]]"
}

# first stages of the synchronizers: the wrapper's stage1 registers fed from the other clock or a reset port
set clock_cells [dict create]
foreach clock {core_clk reg_clk} {
  dict set clock_cells $clock [lmap cell [all_registers -clock $clock -cells] { get_full_name $cell }]
}
set reset_ports {core_rst_n reg_rst_n}
foreach cell [get_cells -hierarchical *_sync.stage1*] {
  set name [get_full_name $cell]
  if {$name in [dict get $clock_cells core_clk]} {
    set own core_clk
  } elseif {$name in [dict get $clock_cells reg_clk]} {
    set own reg_clk
  } else {
    continue
  }
  set other [expr {$own eq "core_clk" ? "reg_clk" : "core_clk"}]
  set sources {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    foreach start [get_fanin -to $pin -startpoints_only -trace_arcs all] {
      set start_name [get_full_name $start]
      if {$start_name in $reset_ports} {
        lappend sources $start_name
      } elseif {![get_property $start is_port]
                && [get_full_name [$start instance]] in [dict get $clock_cells $other]} {
        lappend sources $other
      }
    }
  }
  if {![llength $sources]} {
    puts "error: $name is no synchronizer first stage"
    exit 1
  }
  puts $info "first_stage $name $own [join [lsort -unique $sources] ,]"
}
# the worst hold path between core_clk registers, whose capture the timing simulation's self-test delays; the worst
# path of all starts at a register port input and ends at a register whose clock pulses only while that input is held.
# The capture is a register of the kit's cells, since an SRAM has a clock pin for each port
set data_pins {}
foreach pin [all_registers -clock core_clk -data_pins] {
  if {![string match *sram* [get_property [$pin instance] ref_name]]} {
    lappend data_pins $pin
  }
}
set path [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1 \
  -from [all_registers -clock core_clk -clock_pins] -to $data_pins] 0]
set endpoint [get_property $path endpoint]
set capture [get_pins -of_objects [$endpoint instance] -filter "is_register_clock == 1"]
puts $info "hold_path [format %.4f [get_property $path slack]] [get_full_name [get_property $path startpoint]]\
  [get_full_name $endpoint] [get_full_name $capture]"
puts $info "liberty [dict get $view_corners $corner library]"
close $info
puts "sdf: [file size $handoff/$::env(FLOW_TOP)_$corner.sdf] bytes"
