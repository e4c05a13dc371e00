source $::env(FLOW_SETTINGS)
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(FLOW_SRAM_LEF)
read_def $::env(FLOW_RESULTS)/3_place.def

# cells, macros and pins, without the grid and the taps
proc save_view {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 2400 $::env(FLOW_REPORTS)/3_place.png
}
gui::show save_view false
