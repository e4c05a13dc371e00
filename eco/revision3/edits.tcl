# revision 3 on revision 2's routed layout, in spare cells and metal alone

# ID reads 0x44504503: bit 0 takes back the ID read term that revision 2 tied off
set bit0_or [driver_of [pin_net [driver_of [pin_net {u_csr.csr_rdata[0]$_DFF_PP0_} D]] A1]]
expect_master $bit0_or sky130_fd_sc_hd__o21ai_*
if {[pin_net $bit0_or B1] ne "fix_tie_high"} {
  error "fix: $bit0_or/B1 is not on revision 2's tie"
}
set identity_read_n [pin_net [driver_of [pin_net {u_csr.csr_rdata[8]$_DFF_PP0_} D]] B1]
set identity_select [driver_of $identity_read_n]
expect_master $identity_select sky130_fd_sc_hd__nand2b_*
move $bit0_or B1 [pin_net $identity_select A_N]

set acknowledge {u_csr_core.cross_ack$_DFFE_PP0P_}
set request_sync [list {u_csr_core.u_req_sync.stage1$_DFF_PP0_} {u_csr_core.u_req_sync.q$_DFF_PP0_}]
set request [pin_net [lindex $request_sync 1] Q]

# acknowledge next state: the old one with the request high, else 0 (spare module 140)
# the old next state is the set term or the acknowledge held while not in DONE with the request low; with the
# request high it is the set term or the acknowledge, which is revision 3's rule
set acknowledge_next [pin_net $acknowledge D]
expect_master [driver_of $acknowledge_next] sky130_fd_sc_hd__nand2_*
move spare_m140_mux2 S $request
move spare_m140_mux2 A1 $acknowledge_next
attach spare_m140_mux2 X [new_net fix_acknowledge_next]
move $acknowledge D fix_acknowledge_next

# acknowledge and request synchronizer off the core reset (spare module 140; the tie of module 139 has no
# free pin access among revision 2's wires)
set reset_off [new_net fix_crossing_reset_off]
attach spare_m140_tie HI $reset_off
foreach register [concat [list $acknowledge] $request_sync] {
  expect_master $register sky130_fd_sc_hd__sdfrtp_*
  move $register RESET_B $reset_off
}
