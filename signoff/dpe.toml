include = "signoff/dpe.limits.toml"
design = "design.json"

[files]
synth = "build/dpe/results/1_synth.v"
def = "build/dpe/results/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# run-time copy of the kit's LEF with an antenna gate area on each input pin
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/dpe/results/sram.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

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
