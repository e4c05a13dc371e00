source [file dirname [file normalize [info script]]]/../flow/settings.tcl

# the updated kit, derived by script from the installed one
set kit_dir $::env(ECO_KIT)
set slow_lib $kit_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $kit_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib $kit_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set layer_rc_file $kit_dir/setRC.tcl
set extraction_rules [dict create \
  max $kit_dir/rules/rules.openrcx.sky130A.max.calibre \
  nom $kit_dir/rules/rules.openrcx.sky130A.nom.calibre \
  min $kit_dir/rules/rules.openrcx.sky130A.min.calibre]
set view_corners [dict create \
  ss_100C_1v60 [dict create library $slow_lib rc max] \
  tt_025C_1v80 [dict create library $typical_lib rc nom] \
  ff_n40C_1v95 [dict create library $fast_lib rc min]]

# legal cells for the banned ones, of the same function and at least the same drive
set replacements {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2
  sky130_fd_sc_hd__lpflow_clkbufkapwr_1 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__lpflow_clkinvkapwr_1 sky130_fd_sc_hd__clkinv_2
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2
  sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1
}
# the four-input families become a cell of their first three inputs and a three-input gate that takes its
# output with C1 and D1, for example a2111oi = nor3(a21o(A1, A2, B1), C1, D1); repair sizes both
set splits {
  sky130_fd_sc_hd__a2111oi {sky130_fd_sc_hd__a21o_1 sky130_fd_sc_hd__nor3_1}
  sky130_fd_sc_hd__a2111o {sky130_fd_sc_hd__a21o_1 sky130_fd_sc_hd__or3_1}
  sky130_fd_sc_hd__o2111ai {sky130_fd_sc_hd__o21a_1 sky130_fd_sc_hd__nand3_1}
  sky130_fd_sc_hd__o2111a {sky130_fd_sc_hd__o21a_1 sky130_fd_sc_hd__and3_1}
}

# repair on the scaled extraction: the constraints' own limits, small setup and hold margins
set eco_slew_margin 0
set eco_cap_margin 0
set eco_setup_margin 0.05
set eco_hold_margin 0.03
set eco_threads 8
# fill and decap cells are removed this far around each new or resized cell, in um
set eco_fill_window 10.0

# metal-only fix of revision 2: new wires stay below met4, so that met4, via4 and met5 keep their shapes;
# the router still sees met4, where nets that gain a pin keep their wires, and obstructions cover the rest
set fix_signal_layers met1-met4
set fix_kept_layer met4
set fix_hole_margin 1.0
set fix_threads 8
