include = ["signoff/dpe_compact.limits.toml", "signoff/dpe_common.toml", "signoff/dpe_80mhz.toml"]
design = "$source/design.json"

# the derivative's copy of the sources, revision 2's, made by make
[vars]
source = "build/dpe_compact/src"

[files]
synth = "build/dpe_compact/results/1_synth.v"
def = "build/dpe_compact/results/6_final.def"
gds = "build/dpe_compact/results/6_final.gds"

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

# the smaller outline must not cost power: revision 2's 119.38 mW in release 1.3, on the workload at tt_025C_1v80
[[goal]]
figure = "power_mw"
max = 119.4
