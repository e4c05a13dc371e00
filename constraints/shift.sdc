# clocks
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test inputs
# the tester shifts the chains with the reset synchronizers bypassed
set_case_analysis 1 [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# transition limits, 10% inside the library's 1.5 ns
set_max_transition 1.35 [current_design]
set_max_transition 0.45 -clock_path [all_clocks]

source /opt/signoff/sdc.tcl

# core_clk: cube streams
set core [at_mean_arrival core_clk]
set cube_inputs [get_ports {cube_rd_data[*] cube_rd_valid cube_wr_ready}]
set cube_outputs [get_ports {cube_rd_ready cube_wr_data[*] cube_wr_valid}]
set_input_delay {*}$core -max 20.0 $cube_inputs
set_input_delay {*}$core -min 0.0 $cube_inputs
set_output_delay {*}$core -max 20.0 $cube_outputs
set_output_delay {*}$core -min 0.0 $cube_outputs

# core_clk: CFAR stream
set cfar_inputs [get_ports cfar_ready]
set cfar_outputs [get_ports {cfar_data[*] cfar_bin_start cfar_frame_start cfar_valid}]
set_input_delay {*}$core -max 20.0 $cfar_inputs
set_input_delay {*}$core -min 0.0 $cfar_inputs
set_output_delay {*}$core -max 20.0 $cfar_outputs
set_output_delay {*}$core -min 0.0 $cfar_outputs

# core_clk: scan chains 0 to 7
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 20.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 20.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs

# reg_clk: register port
set reg [at_mean_arrival reg_clk]
set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$reg -max 20.0 $csr_inputs
set_input_delay {*}$reg -min 0.0 $csr_inputs
set_output_delay {*}$reg -max 20.0 $csr_outputs
set_output_delay {*}$reg -min 0.0 $csr_outputs

# reg_clk: scan chain 8
set_input_delay {*}$reg -max 20.0 [get_ports {scan_in[8]}]
set_input_delay {*}$reg -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$reg -min 0.0 [get_ports {scan_out[8]}]

# asynchronous resets
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]
# in test mode the resets bypass their synchronizers and reach every reset pin directly; the tester holds them
# inactive while the chains shift and changes them only with both clocks stopped, so only their delay is bounded
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# the resets change only with both clocks stopped, so hold does not apply
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# clock crossings
# in shift mode every register takes its scan input, and these paths end at functional data pins, so none is taken;
# only their delay is bounded
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# in shift mode every register takes its scan input, and these paths end at functional data pins, so none is taken;
# only their delay is bounded
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
