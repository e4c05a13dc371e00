include = ["signoff/dpe.limits.toml", "signoff/dpe_common.toml", "signoff/dpe_80mhz.toml"]
design = "design.json"

# the ECO's layout; the RTL and its synthesized netlist are the frozen design's
[files]
synth = "build/dpe/results/1_synth.v"
def = "build/dpe_eco/results/6_final.def"
gds = "build/dpe_eco/results/6_final.gds"

# the updated kit: Liberty without the banned families and the scaled extraction rules, derived by script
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

[frozen]
start = "build/dpe/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]

# at most 5% of the frozen layout's placed cells added, removed, resized or moved
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 5
