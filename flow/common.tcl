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
