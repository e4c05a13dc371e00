=====================================================
S9 to S11: whole sign-off of release 1.3's candidate
=====================================================

``make signoff SIGNOFF_OPTIONS=--record`` rebuilt the frozen design with the
new clock tree (commit ecf1f1f's flow), the kit update's ECO on it and
revision 2's fix on that (commit 0076e80's edit list), and ran the sign-off
command on the three configurations side by side (S9 frozen, S10 kit update,
S11 revision 2), with the own checks of each, the ECO's change count, both
equivalence runs and the fix's mask check. It took 46 minutes, and every part
passed. The figures went to runs/signoff.csv.

.. code-block:: text

    SIGNOFF PASS dpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dpe_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dpe_fix: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS clock-check insertion 3.093 ns, skew 0.464 ns, clock slew 0.265 ns, worst over 6 pairs of mode and corner
    PASS clock-check insertion 3.158 ns, skew 0.479 ns, clock slew 0.273 ns, worst over 6 pairs of mode and corner
    PASS eco-changes banned 0, changed 0 of 42217 instances (0.00%, budget 2110; 0.00% without the 1900 spares, budget 2015), spares changed 0
    PASS masks: unchanged nwell diff tap poly licon1 li1 nsdm psdm npc hvtp via3 met4 via4 met5

The stitched DEF of S9 is byte-identical to release 1.2's, and the routed
DEF to that of trial C2 built from the same flow. The goals of the release,
clock power at most 19.2 mW and skew within 0.7 ns, passed in all three
configurations, as did the own clock check's 3.35 ns insertion target and
3.5 ns late limit.

Before the run, revision 2's edit list failed on the new base: repair had
made the bit 1 response gate an ``and2_4`` where the list expected an
``and2_1``, renamed the buffered ``cube_rd_valid`` net, and the chain link's
register drove 1.42 ns of slew to module 139 (the flow's final report listed
five pins over 1.35 ns). The list now checks functions at any drive, finds the
valid copy and the chain link by query, and buffers the scan input in module
106 (specification, section Revision 2).

==========================================  ============  ============  ============  ============
figure                                      R4, frozen    S9, frozen    S10, ECO      S11, fix
==========================================  ============  ============  ============  ============
clock power, tt, workload (mW)              38.38         17.87         18.32         18.32
power, tt, workload (mW)                    138.46        118.10        119.37        119.38
clock cells                                 2,460         1,037         1,037         1,037
clock cell area (um2)                       60,750        20,126        20,126        20,126
clock wire, routed (mm)                     218.9         162.0         162.0         162.0
setup worst slack, ss (ns)                  +1.437        +1.737        +1.602        +1.602
hold worst slack, ff (ns)                   +0.066        +0.050        +0.056        +0.056
hold buffers                                45            73            73            73
insertion at the latest register, midway    3.294         3.093         3.158         3.158
(ns)
late with the derate (ns)                   not kept      3.247         3.316         3.316
skew, ss, own check (ns)                    0.417         0.464         0.479         0.479
register clock pin slew, tt (ps)            80.3          124.8         128.7         128.7
cell area, sign-off (um2)                   523,057       486,718       486,718       486,718
utilization                                 50.1%         49.3%         49.3%         49.3%
cells changed, nets rerouted                -             -             0, 0          0, 34
==========================================  ============  ============  ============  ============

Release 1.2's ECO and fix had 3.354 ns midway and 3.522 ns late at the latest
register and 0.426 ns of skew, which missed the 3.35 ns target by 4 ps. Run R4
did not keep the frozen design's late figure. The
clock figures of S9 come from the flow's estimate by part (total 17.92 mW
against sign-off's 17.87) and from the routed database; release 1.2's from
run R4's power check and layout. The worst hold path is now a ``reg_clk`` port
path, ``csr_wdata[4]`` into ``u_csr.cross_wdata[4]`` at ff_n40C_1v95
(+0.050 ns), which passes. The mean ``core_clk`` arrival at ss fell from
3.104 to 2.842 ns, so every port budget, counted from it, moved with the
tree, and the sdc and slack checks passed on them.

The spare modules keep their distances to the nearest free ``core_clk`` leaf
(115 within 150 um, 1,155 um at most, as in release 1.2), since a leaf's
points are its sinks' pins. The tree stage kept room for a register on the
leaves nearest 137 of them.

Not judged by these runs: metal density, the SoC grid's share of the IR drop,
and SRAM timing and power beyond their typical-only views. The run was made
in the working checkout; the release run from a clean checkout follows
(record R5).
