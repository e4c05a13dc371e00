source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
read_kit
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
source $::env(FLOW_PLAN)

# outline and tracks
initialize_floorplan -die_area $die_box -core_area $core_box -site $site
source $platform_dir/make_tracks.tcl

# macros, found by name
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set role [macro_role $name]
  if {$role eq "" || ![dict exists $macro_places $role] || [dict exists $placed $role]} {
    error "macro $name has no free place in the plan"
  }
  lassign [dict get $macro_places $role] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  dict set placed $role $name
}
if {[dict size $placed] != [dict size $macro_places]} {
  error "macros placed for [dict keys $placed] only"
}

# keep-outs round the macros
foreach box $halo_boxes {
  lassign [lmap value $box { microns $value }] x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# soft blockages keep global placement out of the gaps between macros, whose mouths the bank buses need
foreach box $channel_boxes {
  lassign [lmap value $box { microns $value }] x1 y1 x2 y2
  [odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setSoft
}

# pins
foreach pin $pin_places {
  lassign $pin name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

save_stage 2_1_floorplan
