source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
open_stage 2_1_floorplan

# each plain flop becomes its scan twin under the same name; the chains are stitched after placement
set db [ord::get_db]
set block [ord::get_db_block]
set enable [$block findNet $scan_enable_port]
if {$enable eq "NULL"} {
  error "no net $scan_enable_port"
}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9])$} [[$inst getMaster] getName] -> base]} {
    lappend flops $inst sky130_fd_sc_hd__s$base
  }
}

set swapped 0
foreach {inst twin_name} $flops {
  set twin [$db findMaster $twin_name]
  set name [$inst getName]
  if {$twin eq "NULL"} {
    error "$name: no scan twin $twin_name"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  # the scan input holds the flop's own output until the chains are stitched
  if {![dict exists $nets Q]} {
    dict set nets Q [odb::dbNet_create $block ${name}_scan_q]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable
  [$inst findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

save_stage 2_2_scan
