===============================================
E3: ECO wires, and the banned-cell swap at work
===============================================

Wires of unchanged nets
=======================

On the R1 layout the ECO changed no cell, yet sign-off counted 14 nets
rerouted. Counting wires after each step of the stage showed that only hold
repair dropped any. It padded 32 endpoints that met hold narrowly, took every
try back, and left 24 nets without their wires::

    [INFO RSZ-9495] 32 endpoints meet hold too narrowly for coupling and variation. ...
    [WARNING GRT-1347] This repair removed the detailed wires of 24 net(s) that it changed.

No cell had moved by then, so the stage saw no change and the router wired
the 24 nets again, 14 of them on other tracks. The stage now keeps a detached
copy of every signal wire before repair and puts the start wire back on every
net whose cells and pins are unchanged. It reroutes only the nets on new,
resized or moved cells and the nets whose pins changed. Unchanged cells also
get their orientation back, not only their place, because hold repair left
cells mirrored in the planted run below.

=================================  ==========  ==========  ===============
``make eco``                       R1, before  R1, after   S6 layout (S7)
=================================  ==========  ==========  ===============
wires dropped by repair            24          24          18
start wires put back               0           24          18
nets routed by the stage           24          0           0
nets_rerouted (sign-off, frozen)   14          0           0
=================================  ==========  ==========  ===============

Two runs of the stage on the R1 layout gave the same DEF. On the S6 layout the
ECO's DEF has the same components and the same wiring of every net as the
frozen one.

Planted run
===========

``make eco-planted`` plants one instance of each banned family into a copy of
the release 1.1 frozen database (the S6 layout, in build/dpe_planted/frozen).
The copy is legalized and routed, and then the ECO stage runs on it
(build/dpe_planted/eco). Neither touches the release's databases.

=========================  ==============  ===============  ===============================================
instance                   was             planted          chosen as
=========================  ==============  ===============  ===============================================
core_clk_leaf_1055_cell    clkbuf_16       clkbuf_1         tree leaf buffer with the fewest sinks (1)
core_clk_pad_2016_cell     clkinv_4        clkinv_1         tree inverter with the fewest loads (1)
input7078                  dlygate4sd3_1   dlygate4sd1_1    delay cell with the least hold slack at its
                                                            output (0.250 ns)
_44659_                    a211oi_1        a2111oi_1        a211oi with the most setup slack, D1 tied low
_50200_                    o211ai_1        o2111ai_1        o211ai with the most setup slack, D1 tied high
=========================  ==============  ===============  ===============================================

Each widened gate is a new instance (``_44659__wide``, ``_50200__wide``) with
a conb_1 tie cell beside it. The tree cells are dont_touch, so it is lifted
for the resize alone, in the planting and in the ECO's swap. The planting
changed 7 cells and routed 18 nets again. The weaker delay cell broke hold at
ff_n40C_1v95 by 8 ps on the planting's estimates.

The ECO swapped all five. The clock buffer and inverter became clkbuf_2 and
clkinv_2, and the delay cell dlygate4sd2_1, which hold repair then sized to
dlygate4sd3_1. The a2111oi became a21o_1 and nor3_1, and the o2111ai o21a_1
and nand3_1. No cell of a banned family is left.

Two faults of the stage showed up here first and were fixed before the run
recorded below. Repair legalizes what it changes, and with fill all round it
took the split's a21o_1 182 um away and the delay cell 600 um away, so their
nets broke the slew and load limits at sign-off (1.552 and 1.665 ns against
1.35 ns). Fill is now cleared round every banned cell before its swap. In one
of those runs hold repair also left 6,220 unchanged cells mirrored, and the
routed copy failed the placement check; their orientation is now restored.

=====================================  ====================  ====================
figure                                 ECO start             ECO
=====================================  ====================  ====================
func, ss: setup / hold (ns)            +1.383 / +0.285       +1.386 / +0.285
func, ff: setup / hold (ns)            +4.717 / +0.073       +4.717 / +0.073
shift, ss: setup / hold (ns)           +10.115 / +0.285      +10.115 / +0.285
shift, ff: setup / hold (ns)           +16.987 / +0.073      +16.988 / +0.073
cells added, removed, resized, moved   -                     4, 2, 3, 0
nets_rerouted                          -                     21
=====================================  ====================  ====================

The start column is the stage's own timing of the planted copy with the
updated Liberty on its scaled extraction, and the ECO column is sign-off's.
The planted cells lie off the worst paths, so slack hardly moves. Of the 21
nets that sign-off counts as rerouted, 2 are the split gates' new inner nets
and 16 are on changed cells or changed their pins. The router moved the other
three to make way for them (``_20244_``, ``_20237_`` and
``u_fft.engines[0].u_engine.input_twiddle[16]``), so a change that is not
empty still reroutes a few neighbouring nets.

Sign-off (``signoff/dpe_planted.toml``, ``--only
frozen,slack,electrical,routing,antenna``) passed slack, electrical, routing
and antenna and failed frozen on three items:

- placement: the two widened gates are removed, which their split requires.
- clock_tree: the leaf buffer and the inverter changed master, and the cells
  that share their input nets are read with a changed driver. The start's
  clkbuf_1 and clkinv_1 have no view in the updated Liberty, which sign-off
  reads for both layouts, so their input pins are taken for drivers in the
  start.
- logic: 204 changes. The split gates change the logic's structure, and the
  banned cells without a Liberty view make the start's cones unreadable.

An ECO that must swap such cells therefore needs those three items listed
under [frozen] except, with this reason.

Not run on the planted ECO: the flow's last stages (netlist, GDS and views),
DRC, LVS and the equivalence check. The sign-off run judged the ECO's
5_3_fill.def.

Earlier, on the R1 layout, a scratch run of the unplanted ECO with 30% slew
and capacitance margin and 0.12 ns hold margin changed 855 cells. Of the
2,300 nets that were rerouted, 792 were on unchanged cells and had been moved
by the router. A trial that held the wires of all other nets as special nets
did not close: the router found no access to 292 pins of the new cells and
ended with 2,764 violations.
