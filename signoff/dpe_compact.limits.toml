# Rotorua-DPE, the specification's limits for the compact derivative of the block dpe
kind = "block"
kit = "sky130hd"
cells = 70000                      # twice the estimate of 35,000 standard cells

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "met4"                 # met5 carries only the power grid
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0   # each active SRAM, for IR analysis

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# port budgets
[[timing.port]]
name = "cube_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "cfar_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# throughput
[[goal]]
figure = "bench_bin_cycles"
max = 1152

[[goal]]
figure = "frame_ms"
value = "bench_frame_cycles * 12.5e-6"
max = 4.0

# outline: the second SoC's 2:1 slot of 2,683.2 x 1,341.6 um (3.60 mm2), less at most 1% for the placement grid
[[goal]]
figure = "die_area_um2"
min = 3564000
max = 3600000
