==========================================================
V1 to V3, G7, A2 and S16 to S18: the layouts of revision 3
==========================================================

Revision 3 (specification, section Revision 3) was laid out three ways: as a
metal-only fix on revision 2's routed database (``dpe_rev3``, ``make rev3``),
and anew from its sources for the 100 MHz grade (``dpe_100``) and the
compact derivative (``dpe_compact``). The fix's edit list is
eco/revision3/edits.tcl: the ``mux2_2`` of spare module 140 for the
acknowledge's next state, the ``HI`` output of module 140's tie cell on the
three reset pins, and ``ID`` bit 0's address term reconnected. The fix stage
takes about ten seconds, and the whole ``make rev3`` after revision 2 about
four minutes, most of it extraction and GDS.

V1: every net that loses a pin routed again
===========================================

V1 used revision 2's fix stage as it stood, which routes a net that loses a
pin again whole on met1 to met3. The core reset net ``net5291`` loses three
pins and lost its met4 and via3 with them. Sign-off's frozen check and the
mask comparison failed::

    FAIL  frozen       7 of 9 items passed, 125 s
            fail layer/via3: 1 changes: net5291 (M3M4_PR gone from 2223.64 729.3)
            fail layer/met4: 1 changes: net5291 (M3M4_PR gone from 2223.64 729.3)
    FAIL masks: changed where they must not: met4 via3

The fix stage now runs its edits twice. The first pass lists the pins that
leave their nets, with their boxes, and the pins that stay. eco/trim.py then
cuts back in the start DEF every piece of wiring that meets a leaving pin, and
every dangling end that then leads nowhere, up to a branch, a pin that stays
or met4. The second pass runs the edits on that DEF. A net that only lost pins
is held like every other net, and one that also gained a pin, or whose
remaining pins the cut left apart, is completed by the router below met4.

V2: the cut through met1 pin connections
========================================

V2's cut stopped only at li1 pin landings. The sdfrtp's ``RESET_B`` is reached
on met1, so the cut followed ``net5291`` past four other registers' reset pins
(30 pieces). The masks compared clean, but sign-off's extraction found the net
open::

    FAIL  parasitics   0 of 3 items passed, 1040 s
            fail ss_100C_1v60: 1 of 42319 loaded nets have no or partial parasitics (unrouted or open?): net5291

V3 stops the cut inside every pin that stays on the net, and checks that the
remaining pins of each cut net are still joined by its wiring; a net that they
are not is handed to the router. The core reset net's cut is 21 pieces.

V3: the fix
===========

::

    trim: _26180_: 1 pins, 5 pieces removed, wiring split, to be joined by the router
    trim: fix_tie_high: 1 pins, 9 pieces removed
    trim: net5291: 3 pins, 21 pieces removed
    trim: spare_m140_lo: 2 pins, 5 pieces removed, wiring split, to be joined by the router
    fix: 9 pins changed on 8 nets
    fix: 0 kept met4 shapes, 1 obstructions
    fix: antenna violations 0
    splice: 8 nets from the fix's routing, 2 of them new, 42314 as they were

=========  ===========================  ===========================  ===========================
layer      V1 shapes gone / new         V3 shapes gone / new         V3 area changed (um2)
=========  ===========================  ===========================  ===========================
met1       46 / 58                      15 / 27                      20.517
met2       45 / 61                      9 / 16                       15.952
met3       23 / 19                      2 / 7                        30.255
met4       8 / 0                        0 / 0                        0
via3       11 vias gone                 none                         0
=========  ===========================  ===========================  ===========================

``make rev3-masks`` passes (base layers, li1, via3, met4, via4 and met5
unchanged), the final netlist is equivalent to revision 3's RTL
(``make rev3-equiv``), and the flow's final report equals revision 2's::

    func_slow    setup_wns   1.599 setup_tns     0.000 hold_wns   0.359 hold_tns     0.000
    func_fast    setup_wns   4.740 setup_tns     0.000 hold_wns   0.081 hold_tns     0.000

Setup into ``cross_ack`` is +5.595 ns at ss and hold +0.518 ns at ff on the
new path from ``u_req_sync``. The timing views differ from revision 2's only
in the setup of ``csr_write`` (2.371 to 2.409 ns at ss_100C_1v60), and the
abstract is the same file.

G7 and A2: the grade and the derivative from revision 3
=======================================================

Both were laid out by their own flows and settings, unchanged, from revision
3's sources. The small change in the netlist (three registers without reset,
one gate) gives a different placement and tree, so every figure moves a
little. Sign-off's figures against release 1.6's layouts (runs S13 and S15
of runs/signoff.csv before this change):

===========================  ===========  ===========  ===========  ===========
figure                       grade, 1.6   grade, S17   deriv., 1.6  deriv., S18
===========================  ===========  ===========  ===========  ===========
setup slack at ss (ns)       +0.966       +1.158       +1.492       +0.864
hold slack at ff (ns)        +0.055       +0.073       +0.055       +0.120
power at tt (mW)             142.11       140.60       117.77       118.82
clock power at tt (mW)       22.94        22.35        17.88        17.91
cell area (um2)              507,718      505,841      478,974      491,065
wire length (mm)             3,588        3,524        2,969        3,103
===========================  ===========  ===========  ===========  ===========

The derivative's setup slack falls by 0.63 ns and its cell area rises by
2.5%, with the same settings. Its worst path at ss (0.864 ns) still keeps
more than twice the 0.4 ns setup uncertainty, and its total power of
118.82 mW stays under its 119.4 mW goal, by 0.58 mW against 1.6 mW before.
The global routes closed with every over-full gcell edge on free tracks
(grade: 432 edges over the adjusted capacity by 447 tracks, derivative:
1,803 edges by 1,876), and the detailed routes with no violation.

On the derivative the SDF stage stopped: the worst ``core_clk`` hold path
ended at an SRAM, which has a clock pin for each port. The stage now takes
the worst hold path among the kit's registers, which the timing simulation's
self-test needs.

Sign-off
========

Runs S16 (``dpe_rev3``, 43 minutes at four threads), S17 (``dpe_100``, 50
minutes) and S18 (``dpe_compact``, 40 minutes) ran side by side, with
``--record``, which wrote their figures to runs/signoff.csv::

    SIGNOFF PASS dpe_rev3: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dpe_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dpe_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``dpe_rev3``'s goals give 0 cells changed and 8 nets rerouted (at most 8),
and its frozen check passes on revision 2's base layers and via3 to met5. Its
own checks pass: four-state simulation of revision 3's RTL and final
netlist, no banned cell and nothing failing on the scaled extraction, clock
insertion 3.158 ns and skew 0.479 ns, SRAM read slack 3.256 ns, utilization
49.3%, and all nine chains shifting.

The first sign-off runs of the grade and the derivative failed the check
``exceptions`` on the four crossing exceptions of the shift constraints,
because their reason text was edited while the runs read the file (the line
numbers that the check reported were those of the earlier text). The check
alone on the derivative then passed in 272 s, and S17 and S18 passed it.
