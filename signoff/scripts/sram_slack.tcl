source $::env(FLOW_SETTINGS)
set out $::env(SRAM_OUT)
file mkdir $out
set_thread_count $::env(SRAM_THREADS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(FLOW_SRAM_LEF)
foreach liberty $::env(SRAM_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(SRAM_DEF)
read_spef $::env(SRAM_SPEF)

# the SDC's port budgets follow the tree's mean arrival only once it is marked as built
set ::clock_tree_built 1
read_sdc $::env(SRAM_SDC)
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  puts "clock [get_name $clock] period [get_property $clock period]"
}

# macros and their pins
set macros {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $sram_cell} {
    lappend macros $cell
  }
}
puts "macros [llength $macros]"
set address {}
set write {}
set select {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {[string match {addr[01]*} $port]} {
      lappend address $pin
    } elseif {[string match din0* $port] || [string match wmask0* $port] || $port eq "web0"} {
      lappend write $pin
    } elseif {$port in {csb0 csb1}} {
      lappend select $pin
    }
  }
}

# capture registers, without the macros' own check pins
set captures {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram_cell} {
    lappend captures $pin
  }
}
puts "pins address [llength $address] write [llength $write] select [llength $select] captures [llength $captures]"

proc macro_pin {path_end} {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::sram_cell
        && [get_property $pin direction] eq "output"} {
      return [get_full_name $pin]
    }
  }
  return ""
}

# worst setup path of each group, one per endpoint
set table [open $out/paths.tsv w]
puts $table "group\tendpoints\tslack\tstartpoint\tendpoint\tmacro_pin"
foreach {group limits} [list \
    read [list -from $macros -to $captures] \
    address [list -to $address] \
    write [list -to $write] \
    select [list -to $select]] {
  set ends [find_timing_paths {*}$limits -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  set endpoints [dict create]
  foreach path_end $ends {
    dict set endpoints [get_full_name [get_property $path_end endpoint]] 1
  }
  if {![llength $ends]} {
    puts $table [join [list $group 0 "" "" "" ""] "\t"]
    continue
  }
  set worst [lindex $ends 0]
  foreach path_end $ends {
    if {[get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  puts $table [join [list $group [dict size $endpoints] [format %.4f [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
    [macro_pin $worst]] "\t"]
}
close $table
puts "sram paths written"
