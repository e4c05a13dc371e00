==========================================
S8: whole sign-off of revision 2's fix
==========================================

``signoff run signoff/dpe_fix.toml -j 8`` on the layout of ``make fix`` at
commit 9a2e459 (the F2 layout with the corrected scan chain table), with the
patched bench, model and proofs. 30 checks passed. Only ``record`` failed,
because runs/signoff.csv had no row for ``dpe_fix`` yet. The rows were then
written by a run of the figure checks with ``--record`` (bench, size,
placement, routing, slack, power, frozen and goals), which gave the same
figures. That run left out the four figures of the exception and constraint
checks (``timed_endpoints``, ``exceptions``, ``excepted_endpoints`` and
``max_delays_ns``), and the release run R3 failed ``record`` on them alone. A
run of slack, exceptions and constrained with ``--record`` then added them,
with the same values as S8 and R3.

.. code-block:: text

    PASS  bench        16 of 16 items passed, 131 s
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  slack        45 of 45 items passed, 287 s
    PASS  frozen       8 of 8 items passed, 310 s
    PASS  gatesim      24 of 24 items passed, 528 s
    PASS  mutants      2 of 2 items passed, 826 s
    PASS  lvs          10 of 10 items passed, 1127 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dpe_fix: run once with --record, and commit it
    SIGNOFF FAIL dpe_fix (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Against the kit update's ECO of release 1.1 (run R2, which repeated S7), with
the updated kit in both:

=========================================  ==============  ==============
figure                                     R2 (dpe_eco)    S8 (dpe_fix)
=========================================  ==============  ==============
setup worst slack, ss (ns)                 +1.387          +1.387
hold worst slack, ff (ns)                  +0.073          +0.073
hold worst slack, ss (ns)                  +0.285          +0.285
core_clk mean insertion, ss (ns)           3.162           3.162
insertion at the latest register (ns)      3.354           3.354
skew, ss (ns)                              0.426           0.426
register clock-pin slew, tt (ps)           82.8            82.8
power at tt on the workload (mW)           139.9           139.9
static IR drop, VDD                        0.035%          0.035%
registers                                  7,765           7,766
cells added, removed, resized, moved       0 (the ECO)     0
nets rerouted                              0 (the ECO)     32, the fix's
bench runs                                 11              12
mutants caught, all and control            90%, 90%        90%, 90%
lines and branches covered                 99.3%, 98.4%    99.3%, 98.4%
DRC markers, LVS                           0, clean        0, clean
=========================================  ==============  ==============

The 32 rerouted nets are exactly the nets that the edit stage lists in
``1_fix_nets.tsv``, so the router moved no other net. The frozen check held
ports, pins, their order, the outline, every cell with its place and
orientation, fill included, and the met4, via4 and met5 shapes. The worst
setup and hold paths are the kit update's own. Equivalence with the
resynthesized patched RTL passed in sign-off and in the project's own step.

The survivors of the mutant draw are the five of release 1.1 (the aligner's
``length`` bit, the table's ``port0_reading``, the sequencer's
``credit_ok``, ``withdrawn`` and the table's ``csb0``), each with its reason
in the verification notes. No mutant of the draw fell in the new logic, whose
faults the frozen RTL's failing runs and the ``input_held`` proof show
instead.

Own checks on this layout (``make own-checks OWN_CONFIG=signoff/dpe_fix.toml
OWN_ECO=1``), all with their self-tests:

.. code-block:: text

    PASS xcheck 12023 core and 3006 reg cycles, ... no unknown control output or SRAM control pin on 9 SRAMs
    PASS eco-dryrun banned 0, failing with scaled RC 0 endpoints and 0 nets, clock limits missed 0, ...
    PASS clock-check insertion 3.354 ns, skew 0.425 ns, clock slew 0.226 ns, worst over 6 pairs of mode and corner
    PASS utilization 50.1% run dpe_fix (6_final.def)
    PASS scan-shift 9 chains shift 1217 pseudo-random bits out exactly their length later (core_clk chains 960 to 961 stages, reg_clk chain 82, 7766 stages in all)

``make fix-masks`` found the drawing changed on mcon, met1, via, met2, via2
and met3 only (record F1 and F2). Not judged: metal density, the SoC grid's
share of the IR drop, and SRAM timing and power beyond their typical-only
views.
