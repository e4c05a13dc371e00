include = ["signoff/dpe.limits.toml", "signoff/dpe_common.toml", "signoff/dpe_80mhz.toml"]
design = "design.json"

# the ECO of a copy of the frozen layout with banned cells planted (make eco-planted), judged before the
# flow's last stages, so there is no GDS
[files]
synth = "build/dpe/results/1_synth.v"
def = "build/dpe_planted/eco/results/5_3_fill.def"

[[corner]]
name = "ss_100C_1v60"
lib = "build/dpe_planted/eco/kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
rcx = "build/dpe_planted/eco/kit/rules/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = "build/dpe_planted/eco/kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
rcx = "build/dpe_planted/eco/kit/rules/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = "build/dpe_planted/eco/kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"
rcx = "build/dpe_planted/eco/kit/rules/rules.openrcx.sky130A.min.calibre"

[frozen]
start = "build/dpe_planted/frozen/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
