# kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_cell sky130_sram_1kbyte_1rw1r_32x256_8
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set layer_rc_file $platform_dir/setRC.tcl
set site unithd
set scan_enable_port scan_en
set threads 4

# cells kept out of synthesis and repair
# the families that the kit update bans: a2111, o2111, drive-1 clock buffers and inverters, dlygate4sd1
set banned_cells {
  sky130_fd_sc_hd__a2111* sky130_fd_sc_hd__o2111*
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s*_1 sky130_fd_sc_hd__lpflow_clkbufkapwr_1
  sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__lpflow_clkinvkapwr_1
  sky130_fd_sc_hd__dlygate4sd1_*
}
set platform_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}
# clock buffers and inverters, the low-power ones too, are kept for the tree and out of synthesis and repair
set clock_cells {
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*
  sky130_fd_sc_hd__clkdlybuf4s*
}
# plain flops only, so that every register has a scan twin after the floorplan
set register_dont_use {
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_*
}

# floorplan
set utilization 0.46
# taps, port buffers and repair come on top of the synthesized cells
set utilization_placed_max 0.52
set aspect_ratio 2.5
set core_margin 10.0
set edge_channel 60.0
set macro_spacing 100.0
set south_gap 400.0
# an SRAM whose top edge lies 0.8 um above a multiple of 6.9 um routes clean on this kit
set macro_grid_pitch 6.9
set macro_grid_offset 0.8
set macro_halo 5.0
set bank_pattern {bank[^0-9]*([0-9]+)}
set table_pattern {table}
set north_row {bank0 bank1 table bank2 bank3}
set south_row {bank4 bank5 gap bank6 bank7}
set north_orient MX
set south_orient R0

# pins
set pins_west {cube_*}
set pins_south {cfar_* core_clk core_rst_n}
set pins_east {csr_* reg_clk reg_rst_n scan_* test_mode}
set south_centre {core_clk core_rst_n}
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_pitch_tracks 4
set pin_length 1.0
set pin_width_horizontal 0.3
set pin_width_vertical 0.14

# power grid
set rail_width 0.48
set strap_width_met4 1.6
set strap_pitch_met4 27.14
set strap_offset_met4 13.57
set strap_width_met5 1.6
set strap_pitch_met5 27.2
set strap_offset_met5 13.6

# taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# routing layers
set signal_layers met1-met4
set clock_layers met3-met4

# spare cells, in modules fixed before global placement; a gap is one free site, kept on both sides of the tie
# cell because conb_1 beside some cells breaks npc.2
set spare_prefix spare_
set spare_strips {
  {dff sky130_fd_sc_hd__sdfrtp_2 mux2 sky130_fd_sc_hd__mux2_2 nand2 sky130_fd_sc_hd__nand2_2
   nor2 sky130_fd_sc_hd__nor2_2 a21oi sky130_fd_sc_hd__a21oi_2}
  {o21ai sky130_fd_sc_hd__o21ai_2 inv sky130_fd_sc_hd__inv_4 gap - tie sky130_fd_sc_hd__conb_1 gap -
   buf sky130_fd_sc_hd__buf_4 clkbuf sky130_fd_sc_hd__clkbuf_4}
}
# furthest distance along x plus y from a row to a module centre, in um, and the shorter one in the spine
# between the outer edges of these macros, where the engines, gather and aligner lie
set spare_distance 150.0
set spare_dense_distance 100.0
set spare_dense_macros {bank1 bank2}
# the grid is planned this much short of those distances, and no module's centre may land further than this
# from its planned place, in um
set spare_allowance 3.0
set spare_modules 190

# placement
set place_density 0.55
set place_seed 1
# registers that release the core reset region by region, placed among the registers that they reset
set reset_release {}
# SRAM output pins whose capture registers are placed at the pin
set read_capture {}

# scan chains
set core_clock core_clk
set register_clock reg_clk
set core_chains 8
set scan_port_buffer sky130_fd_sc_hd__buf_2
set lockup_cell sky130_fd_sc_hd__dlxtn_1
# synchronizer stages by the last part of their names, since no chain may end on a first stage or leave it
# but for its second
set synchronizer_first stage1
set synchronizer_second q
# scan_en is held in every mode, so repair leaves it alone: it gets a tree of its own
set enable_buffer sky130_fd_sc_hd__buf_16
set enable_leaf_buffer sky130_fd_sc_hd__buf_8
set enable_leaf 24
set enable_depth 6
# longest way between two buffers of that tree, and the largest span of a leaf's pins, in um
set enable_span 500.0
set enable_leaf_span 200.0

# clock tree
# inverters drive the levels and long wires and a buffer drives each cluster of sinks, with buffers at the pin
# and at the head of some feeds to keep the count of inverters even
set tree_cell sky130_fd_sc_hd__clkinv_16
set short_tree_cell sky130_fd_sc_hd__clkinv_8
set leaf_cell sky130_fd_sc_hd__clkbuf_16
set small_leaf_cell sky130_fd_sc_hd__clkbuf_8
set root_cell sky130_fd_sc_hd__clkbuf_16
set follower_cell sky130_fd_sc_hd__clkinv_8
set trunk_entry 20.0
# longest wire that one inverter drives, and the longest that the smaller one drives, in um
set tree_span 450.0
set short_span 200.0
# regions in which each branch's tree spans only the box of its own sinks, and not the whole region's
set fitted_regions {band north south}
# the regions are halved until their boxes are this small, in um2 and um
set terminal_area 80000.0
set terminal_side 400.0
set terminal_leaves 8
# a terminal inverter drives up to that many leaves; the smaller inverter takes groups of up to this load in pF
set small_terminal_load 0.1
# a leaf drives at most this many sinks within this span, and this load in pF with its wire at this many pF a um;
# the smaller buffer takes the leaves of up to half that load
set leaf_sinks 32
set leaf_span 150.0
set leaf_load 0.12
set small_leaf_load 0.065
set leaf_wire_load 0.00018
# the leaf of the free sink nearest each spare register, where that sink lies within this reach in um, keeps room
# for the register and its wire within this load in pF, so that a fix can hang the register on it within the
# typical corner's clock slew limit
set spare_reach 250.0
set spare_join_load 0.115
# early branches wait behind pairs of small inverters, each pair about pad_delay ns at the slow corner
set first_pad_cell sky130_fd_sc_hd__clkinv_4
set second_pad_cell sky130_fd_sc_hd__clkinv_8
set pad_delay 0.24
set pad_rounds 3
# a branch is padded only to this much short of the latest sink, in ns, since after routing the padded branches
# came out up to 0.19 ns later than the latest sink without pads
set pad_margin 0.15

# share of the cycles in which each clock gate is open on the workload, from sign-off's power check of release
# 1.2, for the flow's own estimate of clock power; a gate not listed counts as always open
set clock_gate_share {
  *banks* 0.85 *engines* 0.90 u_reader.u_pipe_gate.* 0.55 u_reader.u_word_gate.* 0.11
  u_unload.u_aligner.* 0.35 u_unload.u_gather_gate.* 0.11 u_unload.u_recomp.* 0.22
  u_csr_core.* 0.0 u_csr.* 0.0
}

# repair after the tree, in every mode at both corners
set modes {func constraints/func.sdc shift constraints/shift.sdc}
# wire resistance and capacitance against the platform's values, from the kit's maximum and minimum extraction rules
set corner_rc {slow {1.34 1.10} fast {0.75 0.91}}
set setup_margin 0.3
set hold_margin 0.05
set slew_margin 10
set cap_margin 10

# routing
# share of each layer's tracks held back in global routing, so that detailed routing finds room
set routing_adjustment {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set route_threads 8
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set fill_cells {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# extraction
set extraction_rules [dict create \
  max $rules_dir/rules.openrcx.sky130A.max.calibre \
  nom $rules_dir/rules.openrcx.sky130A.nom.calibre \
  min $rules_dir/rules.openrcx.sky130A.min.calibre]
# cut resistances in ohms, which the technology LEF leaves out; the sign-off extraction sets the same values
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# hand-off views, one Liberty and one SPEF a corner
set view_corners [dict create \
  ss_100C_1v60 [dict create library $slow_lib rc max] \
  tt_025C_1v80 [dict create library $typical_lib rc nom] \
  ff_n40C_1v95 [dict create library $fast_lib rc min]]
