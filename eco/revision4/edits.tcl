# revision 4 on revision 3's routed layout, in spare cells and metal alone

# ID reads 0x44504504: bit 0 goes back to revision 2's tie, bit 1 back to its data, and revision 2's ID mux of
# spare module 152 moves to bit 2; its output net keeps the name that revision 2 gave it
set bit0_or [driver_of [pin_net [driver_of [pin_net {u_csr.csr_rdata[0]$_DFF_PP0_} D]] A1]]
expect_master $bit0_or sky130_fd_sc_hd__o21ai_*
move $bit0_or B1 fix_tie_high

set identity_mux spare_m152_mux2
if {[pin_net {u_csr.csr_rdata[1]$_DFF_PP0_} D] ne [pin_net $identity_mux X]} {
  error "fix: bit 1 of the read data is not on revision 2's ID mux"
}
set bit1_data [pin_net $identity_mux A1]
expect_master [driver_of $bit1_data] sky130_fd_sc_hd__and2_*
set bit2_data [pin_net {u_csr.csr_rdata[2]$_DFF_PP0_} D]
expect_master [driver_of $bit2_data] sky130_fd_sc_hd__and2_*
move {u_csr.csr_rdata[1]$_DFF_PP0_} D $bit1_data
rewire $identity_mux A1 $bit2_data
move {u_csr.csr_rdata[2]$_DFF_PP0_} D [pin_net $identity_mux X]

# input enable: TABLES_READY or a bin part-way through its load, in place of TABLES_READY alone on the one term
# that reads it next to the register port (spare module 123)
set tables_ready [pin_net {u_csr_core.u_ready_sync.q$_DFF_PP0_} Q]
set enable_terms {}
foreach iterm [[find_net $tables_ready] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
    lappend enable_terms [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}
if {[llength $enable_terms] != 1} {
  error "fix: TABLES_READY has [llength $enable_terms] loads outside the scan chain, not one"
}
lassign [lindex $enable_terms 0] enable_term enable_pin
expect_master $enable_term sky130_fd_sc_hd__o21ai_*

# _26160_ is the reader's bin position equal to 0, from a nor2 about 800 um west of the term, which the buffer of
# spare module 116 drives there; the final equivalence run proves the function
set bin_start _26160_
expect_master [driver_of $bin_start] sky130_fd_sc_hd__nor2_*
move spare_m116_buf A $bin_start
attach spare_m116_buf X [new_net fix_bin_start]

move spare_m123_inv A $tables_ready
attach spare_m123_inv Y [new_net fix_tables_ready_n]
move spare_m123_nand2 A fix_tables_ready_n
move spare_m123_nand2 B fix_bin_start
attach spare_m123_nand2 Y [new_net fix_input_enable]
move $enable_term $enable_pin fix_input_enable
