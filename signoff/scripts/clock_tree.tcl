source $::env(FLOW_SETTINGS)
set out $::env(CLOCK_OUT)
file mkdir $out
set_thread_count 1

read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(FLOW_SRAM_LEF)
foreach liberty $::env(CLOCK_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(CLOCK_DEF)

# parasitics: a given SPEF, an extraction here, else placement estimates from the given layer RC
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} elseif {$::env(CLOCK_RULES) ne ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CLOCK_RULES)
  write_spef $out/extracted.spef
  read_spef $out/extracted.spef
} else {
  source $::env(CLOCK_RC)
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
}
set propagated $::env(CLOCK_PROPAGATED)
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(CLOCK_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# every pin of each clock network, from the source to the register clock pins
set table [open $out/pins.tsv w]
puts $table "clock\tpin\tkind\tcell\tearly_rise\tlate_rise\tlate_fall\tslew"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set seen [dict create]
  set edge_pins [dict create]
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    dict set edge_pins [get_full_name $pin] 1
  }
  set frontier [get_property $clock sources]
  while {[llength $frontier]} {
    set next {}
    foreach driver $frontier {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} {
        continue
      }
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set pin_name [get_full_name $pin]
        if {[dict exists $seen $pin_name]} {
          continue
        }
        dict set seen $pin_name 1
        set cell [get_cells -of_objects $pin]
        set outputs {}
        set block [expr {[get_property $cell is_macro] || [get_property $cell is_memory]}]
        if {[get_property $cell is_clock_gate]} {
          set kind gate
          set outputs [get_pins -of_objects $cell -filter "direction == output"]
        } elseif {[get_property $pin is_register_clock]} {
          if {$block} {
            set kind macro
          } else {
            set kind [expr {[dict exists $edge_pins $pin_name] ? "register" : "latch"}]
          }
        } elseif {$block || [get_property $cell is_sequential]} {
          set kind data
        } else {
          set kind [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] ? "buffer" : "logic"}]
          set outputs [get_pins -of_objects $cell -filter "direction == output"]
        }
        foreach entry [concat [list $pin] $outputs] {
          set entry_kind [expr {$entry eq $pin ? $kind : "$kind output"}]
          puts $table [join [list $name [get_full_name $entry] $entry_kind [get_property $cell ref_name] \
            [get_property $entry arrival_min_rise] [get_property $entry arrival_max_rise] \
            [get_property $entry arrival_max_fall] \
            [get_property $entry slew_max]] "\t"]
        }
        lappend next {*}$outputs
      }
    }
    set frontier $next
  }
  puts "clock $name registers [dict size $edge_pins]"
}
close $table
puts "clock network written"
