include = ["signoff/dpe.limits.toml", "signoff/dpe_common.toml", "signoff/dpe_80mhz.toml"]
design = "$source/design.json"

# the patched copy of the sources, made by make (another with -D source=...)
[vars]
source = "build/dpe_rev4/src"

# revision 4: the patched RTL and its synthesized netlist, and the layout of the metal-only fix
[files]
synth = "build/dpe_rev4/results/1_synth.v"
def = "build/dpe_rev4/results/6_final.def"
gds = "build/dpe_rev4/results/6_final.gds"

# the updated kit, as for the kit update's ECO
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

# a metal-only change: every cell of revision 3's layout, fill and spares included, stays in its place, and
# via3, met4, via4 and met5 keep their shapes. li1 is left out as in revision 3's table (make rev4-masks compares
# the drawing)
[frozen]
start = "build/dpe_rev3/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["via3", "met4", "via4", "met5"]

# no cell is added, removed, resized or moved
[[goal]]
figure = "fix_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# the nets whose connections the fix changes, as its edit stage lists them; no other net is rerouted
[[goal]]
figure = "nets_rerouted"
max = 12
