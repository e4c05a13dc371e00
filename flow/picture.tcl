source $::env(FLOW_SETTINGS)
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(FLOW_SRAM_LEF)
set stage $::env(FLOW_PICTURE_STAGE)
read_def $::env(FLOW_RESULTS)/$stage.def

# placed: cells, macros and pins alone; routed: the wires without the grid and fillers, the clock nets alone,
# and the spare cells
proc save_views {} {
  global stage
  set reports $::env(FLOW_REPORTS)
  gui::fit
  if {$stage eq "3_place"} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 2400 $reports/$stage.png
    return
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width 2400 $reports/$stage.png
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  save_image -width 2400 $reports/${stage}_clock.png

  # spare modules alone, highlighted over the macros
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  select -type Inst -name ${::spare_prefix}* -highlight 0
  save_image -width 2400 $reports/${stage}_spares.png

  # a fix's changed nets, from the table that its edit stage writes
  if {[info exists ::env(FLOW_PICTURE_NETS)]} {
    gui::clear_highlights -1
    gui::set_display_controls "Instances/StdCells/*" visible true
    set stream [open $::env(FLOW_PICTURE_NETS)]
    gets $stream
    while {[gets $stream line] >= 0} {
      select -type Net -name [string map {\\ {}} [lindex [split $line \t] 0]] -highlight 1
    }
    close $stream
    save_image -width 2400 $reports/${stage}_fix.png
  }
}
gui::show save_views false
