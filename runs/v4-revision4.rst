===========================================================
V4, G8, A3 and S19 to S21: the layouts of revision 4
===========================================================

Revision 4 (specification, section Revision 4) was laid out three ways: as a
metal-only fix on revision 3's routed database (``dpe_rev4``, ``make rev4``),
and anew from its sources for the 100 MHz grade (``dpe_100``) and the compact
derivative (``dpe_compact``). The case that it corrects is design review L1:
with words offered back to back, a write of 0 to ``CTRL`` after word 51 of a
bin let one or two more words in, and then ``cube_rd_ready`` stayed low and
``STATUS.IDLE`` stayed 0, because the reader held every word and dropped its
window word while ``TABLES_READY`` was 0. The RTL change qualifies both terms
with the bin position (``chirp != 0``).

V4: the fix
===========

The edit list is eco/revision4/edits.tcl. The core's copy of
``TABLES_READY`` has one functional load in revision 3's netlist, ``B1`` of
``_50531_`` (``o21ai_0`` at 2,292 um), which feeds both reader terms. ``B1``
moves to the NAND of ``!tables_ready`` and ``chirp == 0``, built from the
``inv_4`` and the ``nand2_2`` of spare module 123. The reader's
``chirp == 0`` is ``_26160_``, a ``nor2_1`` at x = 1,473 um, found by
evaluating the netlist's cones of the seven ``chirp`` registers, and the
``buf_4`` of module 116 drives it east. ``ID`` bit 2 takes revision 2's
``ID`` multiplexer, bit 1 its own data again and bit 0 revision 2's tie. The
fix stage gained ``rewire`` for a spare pin that an earlier fix put to use;
revision 2's fix, run again with it, gave its DEF byte for byte. The fix stage
takes about ten seconds, ``make rev4`` after revision 3 about two minutes.

::

    trim: _22810_: 1 pins, 4 pieces removed
    trim: _22820_: 1 pins, 14 pieces removed, wiring split, to be joined by the router
    trim: _22821_: 1 pins, 5 pieces removed, wiring split, to be joined by the router
    trim: fix_identity_bit1: 1 pins, 8 pieces removed, wiring split, to be joined by the router
    trim: spare_m116_lo: 1 pins, 3 pieces removed, wiring split, to be joined by the router
    trim: spare_m123_lo: 3 pins, 8 pieces removed, wiring split, to be joined by the router
    trim: u_csr_core.u_ready_sync.q: 1 pins, 3 pieces removed, wiring split, to be joined by the router
    fix: 12 pins changed on 12 nets
    fix: 0 kept met4 shapes, 1 obstructions
    fix: antenna violations 0
    splice: 12 nets from the fix's routing, 3 of them new, 42313 as they were

=========  =================  ================  ==================
layer      shapes gone / new  cells gone / new  area changed (um2)
=========  =================  ================  ==================
mcon       0 / 0              4 / 7             0.318
met1       22 / 57            14 / 68           61.411
via        0 / 0              10 / 61           1.597
met2       8 / 97             10 / 134          58.777
via2       0 / 0              0 / 73            2.920
met3       0 / 55             0 / 73            206.499
=========  =================  ================  ==================

``make rev4-masks`` passes (base layers, li1, via3, met4, via4 and met5
unchanged), the final netlist is equivalent to revision 4's RTL
(``make rev4-equiv``), and the flow's final report equals revision 3's
(setup +1.599 ns at ss, hold +0.081 ns at ff). The new net ``fix_bin_start``
is 921 um, 0.247 pF, with 1.06 ns of slew at ss. Through the new term setup
is +3.099 ns at ss into ``cube_rd_ready``, and hold +0.65 ns at ff into
``window_stale``. The first figure given for hold, +2.04 ns, came from a timing
session that had read the ss Liberty after the ff one, and design review L4
found it. The timing views keep their 1,087 arcs; at ss 41 arcs move by more
than 5 ps, all on the register port, the most the ``reg_clk`` minimum period
from 5.102 to 5.160 ns (``eco/view_changes.py``). The abstract is the same
file. Picture: fix-v4.png, with the changed nets highlighted.

The timing simulation of dpe_rev4 first failed at both corners with 13
errors in the resets test, ``cube word taken while CTRL.TABLES_READY is 0``
from 106,111 ns on: a register reset in mid-bin now lets the bin finish. The
monitor now applies the old rule to revisions 1 to 3 and, from revision 4 on,
fails only a word that starts a bin. dpe_rev4 then passed at ss (362,111
cycles, every test, 8,428 crossing tries with no mixed read).

G8 and A3: the grade and the derivative from revision 4
=======================================================

Both were laid out by their own flows from revision 4's sources. The first
layout of the derivative carried a ``clkinv_1``, ``antload21`` on net
``net6824``, which the flow's summary counted as one banned cell. Antenna
repair had used gates with an open output in place of diodes on some nets::

    [INFO GRT-0012] Found 144 antenna violations.
    [INFO GRT-0015] Inserted 68 diodes.
    [INFO ANT-9403] In place of many diodes: 19 repeaters, 24 gates with an open output.

The repair takes these gates from the LEF, where the banned cells still
stand, and the updated Liberty lacks them. The derivative now repairs with
diodes alone (``antenna_repair_options`` in compact/settings.tcl), and the
second layout found 1,227 violations, inserted 1,102 diodes and left none,
with no banned cell. The grade's load gates were ``buf_1`` and ``inv_1``,
and it keeps the default repair. global_route.tcl reads the option with a
default of none, and the frozen design's and the grade's global routes,
run again, gave the same databases.

Sign-off's figures against release 1.7's layouts (runs S17 and S18):

===========================  ===========  ===========  ===========  ===========
figure                       grade, 1.7   grade, S20   deriv., 1.7  deriv., S21
===========================  ===========  ===========  ===========  ===========
setup slack at ss (ns)       +1.158       +0.984       +0.864       +1.550
hold slack at ff (ns)        +0.073       +0.117       +0.120       +0.046
power at tt (mW)             140.60       141.29       118.82       118.06
clock power at tt (mW)       22.35        23.12        17.91        17.84
cell area (um2)              505,841      502,854      491,065      482,390
wire length (mm)             3,524        3,515        3,103        3,031
===========================  ===========  ===========  ===========  ===========

The grade's clock power of 23.12 mW stays 0.88 mW under its 24.0 mW goal,
and the derivative's total power 1.34 mW under 119.4 mW. The derivative's
hold slack at ff fell to +0.046 ns after the 50 ps uncertainty.

The grade's timing simulation at ss failed on 12 setup violations, the first
at ``u_fft.u_seq.pipe_info[114]`` at 76,892.566 ns::

    76892566.1  u_fft.u_seq.pipe_info[114]$_DFFE_PP_  sky130_fd_sc_hd__sdfxtp_1  setup  435.2  73.5
    118902708.5 u_fft.u_seq.pipe_info[57]$_DFFE_PP_   sky130_fd_sc_hd__sdfxtp_1  setup  424.6  136.7

All of them fell inside the two core resets of the resets test (asserted at
76,843 and 118,855 ns), at registers without a reset, 1.4 to 136.7 ps short,
and the run had no mismatch and no unknown. This is design review D3's case.
The core reset's copy for the sequencer region (``released_n[1]``) reaches
``pipe_valid[5]`` through eleven buffers that repair chained for slew, 4.2 ns
after its edge at ss, and that register's clear then runs through five more
cells into ``pipe_info``: with the clear arcs enabled in a timing session the
path misses by 1.57 ns at ss, against 10 ns. Such arcs cannot be left on in
the flow's repair: there they showed 964 failing endpoints and -16.1 ns, most
of them registers that are themselves held in reset. The harness now sets
apart a violation at a register without a reset inside a core reset's
window, because the four-state check shows that no value such a register
holds at the release reaches a control output (verification plan, section
Timing checks). Judged again with that rule, the run passes, with 12
violations set apart. The other five runs on revision 4's netlists had no
violation outside the first stages, and those of revisions 1 and 2 were left
to the release run:

===============  ====================  =======================================
configuration    core cycles, ss / ff  result
===============  ====================  =======================================
``dpe_rev4``     362,111 / 367,515     pass at both corners
``dpe_100``      409,362 / 429,404     pass, 12 set apart at ss
``dpe_compact``  360,548 / 366,920     pass at both corners
===============  ====================  =======================================

Sign-off
========

Runs S19 (``dpe_rev4``, 33 minutes at five threads), S20 (``dpe_100``, 34
minutes) and S21 (``dpe_compact``, 28 minutes) ran side by side with
``--record``, which wrote their figures to runs/signoff.csv::

    SIGNOFF PASS dpe_rev4: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dpe_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dpe_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``dpe_rev4``'s goals give 0 cells changed and 12 nets rerouted (at most 12),
and its frozen check passes on revision 3's base layers and via3 to met5. The
mutation check kept the survivors of revision 3's default draw (90% of all
and 85% of the control mutants on ``dpe_rev4``, 93.3% and 85% on the grade),
none in the reader, and the runs reach 99.3% of the lines and 98.4% of the
branches. Before these runs a partial run of ``dpe_rev4`` without the bench
(which then still expected revision 3's ``ID``) passed its 22 checks,
``drc`` and ``lvs`` among them.

The frozen design's, the ECO's, revision 2's and revision 3's DEFs, built
again after these changes, are byte-identical to run R10's.
