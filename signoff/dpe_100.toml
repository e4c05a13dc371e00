include = ["signoff/dpe.limits.toml", "signoff/dpe_common.toml"]
design = "$source/design.json"

# the grade's copy of the sources: revision 2's patches and the grade's own RTL patch, made by make
[vars]
source = "build/dpe_100/src"

[files]
synth = "build/dpe_100/results/1_synth.v"
def = "build/dpe_100/results/6_final.def"
gds = "build/dpe_100/results/6_final.gds"

# core_clk at 10 ns in the functional constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the updated kit, in force for a new layout
[[corner]]
name = "ss_100C_1v60"
lib = "build/dpe_eco/kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
rcx = "build/dpe_eco/kit/rules/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = "build/dpe_eco/kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
rcx = "build/dpe_eco/kit/rules/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = "build/dpe_eco/kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"
rcx = "build/dpe_eco/kit/rules/rules.openrcx.sky130A.min.calibre"

# 100 MHz
[[goal]]
figure = "period_ns"
max = 10.0

# a 256-bin frame at 10 ns a cycle
[[goal]]
figure = "frame_100_ms"
value = "bench_frame_cycles * 10.0e-6"
max = 4.0

# release 1.3's 18.32 mW on the updated kit scaled to 100 MHz (22.90 mW), and 5% more for the grade's netlist and
# tree; the trial without the grade's patch already drew 23.38 mW, so the 11 added registers are not the cause
[[goal]]
figure = "clock_power_mw"
max = 24.0
