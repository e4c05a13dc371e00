=====================================================
F1 and F2: revision 2 on spare cells, and its routing
=====================================================

``make fix`` applies revision 2 to the routed layout of the kit update (run
S7): the edit list wires eleven spare cells into the netlist, the changed nets
are routed with every other net held, and the flow's own last stages write the
netlist, the extraction, the GDS and the views with the updated kit. The
whole stage to the routed DEF takes about 10 seconds. The plan is in the
specification, section Revision 2.

Routing with the other nets held
================================

The router runs in a scratch database read from the start DEF, in which every
net that the fix does not change is held as special wiring, so that the
router cannot move it. The changed nets are then spliced into the start DEF.
Three set-ups were tried on the same edits before F1:

=======================================  =================================  ================================
set-up                                   result                             taken
=======================================  =================================  ================================
router on met1 to met3                   0 violations; ``net8768``          no: met4 changed
                                         (``cube_rd_valid``) kept 7 of its
                                         126 route statements and
                                         ``net5291`` (reset) 32 of 194,
                                         both losing their met4 shapes
router on met1 to met4, no met4          wires kept (125 of 126, 193 of     no: met4 changed
capacity for the global route            194), but new met4 wire on four
                                         changed nets
router on met1 to met4, obstructions     wires and met4 shapes kept, no     yes
over met4 but for 16 holes around the    new met4, 0 violations on the
kept met4 shapes                         changed nets
=======================================  =================================  ================================

A net that only gains a pin keeps its start wire when the router may use
every layer of that wire, and the router adds a branch. It routes a net whose
wire lies partly outside its layers again whole. The router's last check
also lists the held met4 wires against the obstructions (40,746 markers in
F2, ``1_fix_route_drc.rpt``). The splice step reads that report and fails on
any marker that names a changed net, and there are none. The global router
does not see the held wires as blockages (no derated resource), so its
figures say nothing here, and the detailed route, 5 seconds, is the run that
judges the placement of the change.

F1: one gate for the set term
=============================

F1 placed the set term in one ``o21ai_2`` of module 97, next to the
sequencer, driving the 1.1 mm to the register in module 139, and took write
data bit 5 straight from its register. The final report with the updated
kit::

    func_slow    setup_wns   1.050 setup_tns     0.000 hold_wns   0.285 hold_tns     0.000
    limit_violations 8
    spare_m139_o21ai/A1                     1.350    6.184   -4.834 (VIOLATED)
    spare_m097_o21ai/Y                      0.082    0.350   -0.268 (VIOLATED)
    u_csr_core.command_data[5]$_DFFE_PP_/Q    1.350    1.387   -0.037 (VIOLATED)

The ``o21ai_2`` drives 0.35 pF against its 0.08 pF limit, and the 6.2 ns
slew made ``cube_rd_valid`` to ``INPUT_HELD`` the worst path of the block.
The 280 um branch to module 139 put write data bit 5 over the constraints'
slew limit.

F2: two repeaters and a buffer
==============================

F2 adds the ``buf_4`` of module 97 behind the gate and the ``buf_4`` of
module 117 midway, and takes write data bit 5 through the ``buf_4`` of module
141 beside its register. 32 nets change, 41 pins move, and 3.0 mm of wire is
added (specification, section Revision 2).

=====================================  ==========  ==========  ==========
ss_100C_1v60, updated kit              S7          F1          F2
=====================================  ==========  ==========  ==========
setup WNS, func (ns)                   1.383       1.050       1.383
``cube_rd_valid`` to ``INPUT_HELD``    n/a         1.050       2.130
hold WNS at ff, func (ns)              0.073       0.073       0.073
limit violations (flow's report)       0           8           0
met4 shapes changed                    n/a         0           0
=====================================  ==========  ==========  ==========

Worst setup and hold are the kit update's own paths. The set term arrives at
the register with 1.03 ns of slew behind the second repeater, which drives
0.22 pF against its 0.35 pF limit.

Equivalence of the F2 netlist with the patched RTL, by the project's own step
(``make fix-equiv``)::

    Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0 ...

``make fix-masks`` compares the GDS of F2 with the kit update's, shape by
shape in the top cell and by the merged drawing around each changed via:

::

    layer       shapes gone  shapes new  cells gone  cells new  area changed (um2)
    li1                   0           0          18         30               0.000
    mcon                  0           0          18         30               1.350
    met1                 99         308          43        345             284.449
    met2                 43         315          38        363             199.877
    met3                  7          28          13         48             124.318
    via                   0           0          25        315               7.650
    via2                  0           0          13         48               2.440
    masks whose drawing changed: mcon met1 met2 met3 via via2

The new vias to cell pins carry li1 pads, but they lie inside the pins' own
li1, so the li1 drawing is unchanged. Six masks change: mcon, met1, via,
met2, via2 and met3.

Not done in these runs: the bench and gate-level simulation of revision 2,
DRC and LVS, and the own checks, which the fix's whole sign-off runs (record
S8).
