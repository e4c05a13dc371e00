======================================
E1 and E2: the kit update as an ECO
======================================

E1: on the S3 layout
====================

The ECO stage (``make eco``, commit 6ad0b79) was first run on the routed
database of run S3. With the scaled extraction and the updated Liberty, the
start timed as follows (flow reports ``0_start`` and ``6_final`` of the ECO
build)::

    func_slow    setup_wns   0.815 setup_tns     0.000 hold_wns   0.249 hold_tns     0.000
    func_fast    setup_wns   4.520 setup_tns     0.000 hold_wns   0.071 hold_tns     0.000
    limit_violations 13

The 13 violations were the slew at the pins of five nets, over the SDC's
1.35 ns, the worst of them the engine output ``u_fft.engines[1].u_engine.out_a[9]``
at 1.406 ns and the repair buffer chain ``load_slew8000``/``load_slew8001`` at
1.403 ns. There was no banned cell, and setup and hold were met.

Repair added six buffers and resized one (``load_slew8000``, buf_8 to buf_4,
which drives the second half of its net through a new buffer). A first try
legalized nothing, because the fill and decap cells left no room beside the
new buffers (DPL-0036); the stage now clears fill within 10 um of each new or
resized cell. Repair had also shifted seven unchanged cells, which the stage
now puts back before legalization, so that only new and resized cells move.
Twelve nets were routed again, and three antenna faults on them were mended
by jumpers.

=====================================  ==========  ==========
figure, scaled RC, updated Liberty     start       ECO
=====================================  ==========  ==========
setup worst slack, ss (ns)             0.815       0.815
hold worst slack, ff (ns)              0.071       0.071
pins over the slew limit               13          0
banned instances                       0           0
cells added, removed, resized, moved   -           6, 0, 1, 0
=====================================  ==========  ==========

A sign-off run of the ECO configuration with only the frozen, placement,
corners, parasitics, slack, electrical and clocks checks passed them all.
The frozen check found no change to ports, pins, pin order, outline, logic,
clock tree or the place of any start cell, and counted 6 added and 1 resized
cell (0.017% of 41,943). A second run of the stage gave a byte-identical DEF.

E2: on the layout with the shorter clock tree
=============================================

After the free branch of the clock tree lost its stand-in buffer (commit
43c7f1c), the ECO stage ran again on the new frozen database. With the scaled
extraction nothing fails: setup +1.338 ns and hold +0.375 ns at ss, hold
+0.089 ns at ff, no slew, load or fanout violation and no banned cell. Repair
changes nothing, so the ECO's database equals the frozen one, and its
hand-off set differs only in the Liberty and SPEF of the updated kit::

    changed        0 of 41070 (0.00%), budget 2053 (5%)
    PASS eco-changes banned 0, changed 0 of 41070 instances (0.00%, budget 2053)

The dry run (``make eco-dryrun``) on the same frozen layout agrees: no banned
cell, no endpoint or net failing with the scaled RC in either mode, and the
clock tree at ss as below (both modes alike)::

    mode   RC      registers  insertion   mean   skew  clock pin slew  network slew  limit
    func   kit          7683      3.286  3.124  0.396           0.138         0.207   0.45
    func   scaled       7683      3.348  3.182  0.407           0.142         0.214   0.45

The scaled insertion at the latest register, 3.348 ns, is within the 3.5 ns
limit and 2 ps inside the specification's 3.35 ns target.
