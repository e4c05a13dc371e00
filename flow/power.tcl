source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common.tcl
open_stage 2_3_taps

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, fed from its met5 straps
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width_met4 -pitch $strap_pitch_met4 -offset $strap_offset_met4
add_pdn_stripe -grid core -layer met5 -width $strap_width_met5 -pitch $strap_pitch_met5 -offset $strap_offset_met5
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: the core's met5 straps cross each macro and drop onto its met4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_cell \
  -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

save_stage 2_4_power
