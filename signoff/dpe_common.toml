# run-time copy of the kit's LEF with an antenna gate area on each input pin
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/dpe/results/sram.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold scan data for half a cycle where a chain passes between clock gates or clocks"

[[timing.macro_pin]]
name = ["*u_macro/addr0[*]", "*u_macro/addr1[*]", "*u_macro/wmask0[*]"]
reason = "the SRAM's 0.04 ns input slew limit is below what any sky130hd cell drives"

# ports that the specification's budgets leave out: clocks, resets and scan
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[allow]]
what = "unread_input"
names = ["cube_rd_data[62]", "cube_rd_data[63]"]
reason = "reserved bits of a cube word, ignored on input by the specification"

# crossings between reg_clk and core_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_core_rst.u_sync.stage1"]
modes = ["func"]
reason = "the core reset is sampled on both edges by two flops, so that SRAMs are deselected before other logic is reset"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst.u_sync.q", "u_reg_rst.u_sync.stage1"]
modes = ["func"]
reason = "the register reset is asserted asynchronously and released through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.cross_req", "u_csr.tables_ready", "u_csr_core.cross_ack"]
reason = "request and acknowledge of the four-phase handshake, and the single configuration bit"

[[crossing]]
scheme = "qualified"
from = ["u_csr.cross_addr", "u_csr.cross_write", "u_csr.cross_table", "u_csr.cross_wdata"]
reason = "command, address and data are held in registers without reset from before the request rises until the acknowledge falls, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_core.cross_rdata"]
reason = "response data is held from before the acknowledge rises until the request falls, and taken on the synchronized acknowledge"

# the specification's skew limit read as sign-off measures it
[[goal]]
figure = "clock_skew_ns"
max = 0.7

# the kit's metal density rules, run on every layout
[decks]
density = true
