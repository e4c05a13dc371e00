# revision 2 on the kit update's routed layout, in spare cells and metal alone

# ID reads 0x44504502: bit 0 loses the ID read term, bit 1 gains it (spare module 152)
set bit0_or [driver_of [pin_net [driver_of [pin_net {u_csr.csr_rdata[0]$_DFF_PP0_} D]] A1]]
expect_master $bit0_or sky130_fd_sc_hd__o21ai_*
set identity_read_n [pin_net [driver_of [pin_net {u_csr.csr_rdata[8]$_DFF_PP0_} D]] B1]
set bit1_data [pin_net {u_csr.csr_rdata[1]$_DFF_PP0_} D]
expect_master [driver_of $bit1_data] sky130_fd_sc_hd__and2_*

set tie_high [new_net fix_tie_high]
attach spare_m152_tie HI $tie_high
move $bit0_or B1 $tie_high
move spare_m152_mux2 A0 $tie_high
move spare_m152_mux2 A1 $bit1_data
move spare_m152_mux2 S $identity_read_n
attach spare_m152_mux2 X [new_net fix_identity_bit1]
move {u_csr.csr_rdata[1]$_DFF_PP0_} D fix_identity_bit1

# INPUT_HELD set term, next to the sequencer (module 97): not (valid and load slot not open)
# _26058_ or _26059_ is the load slot's state outside free and loading, for either value of the load pointer;
# the stage proves it on the start netlist over every slot state and load pointer before these edits
set slot_closed [list _26058_ _26059_]
foreach net $slot_closed {
  expect_master [driver_of $net] {sky130_fd_sc_hd__o31ai_* sky130_fd_sc_hd__o22ai_*}
}
set valid [port_copy cube_rd_valid spare_m097_o21ai]
move spare_m097_o21ai A1 [lindex $slot_closed 0]
move spare_m097_o21ai A2 [lindex $slot_closed 1]
move spare_m097_o21ai B1 $valid
attach spare_m097_o21ai Y [new_net fix_held_set_n]

# two repeaters on the 1.1 mm to the register, in module 97 and midway in module 117
move spare_m097_buf A fix_held_set_n
attach spare_m097_buf X [new_net fix_held_set_n_stage1]
move spare_m117_buf A fix_held_set_n_stage1
attach spare_m117_buf X [new_net fix_held_set_n_stage2]

# INPUT_HELD register and its clear, next to the other sticky bits (module 139)
set sticky [list {u_csr_core.sticky[1]$_DFF_PP0_} {u_csr_core.sticky[4]$_DFF_PP0_}]
set clear_strobe [pin_net [driver_of [pin_net [driver_of [pin_net [lindex $sticky 0] D]] A1]] A]
expect_master [driver_of $clear_strobe] sky130_fd_sc_hd__nor2_*
move spare_m139_nand2 A $clear_strobe
# the clear's data bit is buffered beside its register (module 141), which drives three loads already
move spare_m141_buf A [pin_net {u_csr_core.command_data[5]$_DFFE_PP_} Q]
attach spare_m141_buf X [new_net fix_clear_data]
move spare_m139_nand2 B fix_clear_data
attach spare_m139_nand2 Y [new_net fix_held_clear_n]

set held [new_net fix_input_held]
move spare_m139_a21oi A1 $held
move spare_m139_a21oi A2 fix_held_clear_n
attach spare_m139_a21oi Y [new_net fix_held_keep_n]
move spare_m139_o21ai A1 fix_held_set_n_stage2
move spare_m139_o21ai B1 fix_held_keep_n
attach spare_m139_o21ai Y [new_net fix_held_next]

move spare_m139_dff D fix_held_next
move spare_m139_dff CLK [pin_net [lindex $sticky 1] CLK]
move spare_m139_dff RESET_B [pin_net [lindex $sticky 1] RESET_B]
attach spare_m139_dff Q $held

# scan: the register joins the core chain with the fewest registers, which keeps the eight within one register
# of each other, between two neighbours on the same clock net as the sticky bits where the detour is least
lassign [chain_link_near spare_m139_dff [lindex $sticky 1]] chain_before chain_after
expect_chain_link $chain_before $chain_after
move spare_m139_dff SCE [pin_net [lindex $sticky 1] SCE]
# the scan input goes through the buffer of module 106, beside the chain's register, since that register's
# own drive took 1.42 ns of slew to module 139 on top of its three loads
move spare_m106_buf A [pin_net $chain_before Q]
attach spare_m106_buf X [new_net fix_scan_data]
move spare_m139_dff SCD fix_scan_data
move $chain_after SCD $held
chain_insert $chain_before spare_m139_dff

# STATUS read: bit 5 takes the register where the response holds status, not table data
set status_bit5 {u_csr_core.cross_rdata[5]$_DFFE_PP_}
set response [driver_of [pin_net $status_bit5 D]]
expect_master $response sky130_fd_sc_hd__a32o_*
set response_data [pin_net $status_bit5 D]
move spare_m139_nor2 A [pin_net $response B1]
move spare_m139_nor2 B [pin_net $response A2]
attach spare_m139_nor2 Y [new_net fix_status_select]
move spare_m139_mux2 A0 $response_data
move spare_m139_mux2 A1 $held
move spare_m139_mux2 S fix_status_select
attach spare_m139_mux2 X [new_net fix_status_bit5]
move $status_bit5 D fix_status_bit5
