======================================
R1: release 1.0, from a clean checkout
======================================

``make signoff SIGNOFF_OPTIONS=--release`` was run in a fresh clone of
commit 5d35a63. It rebuilt the frozen design from synthesis to its hand-off
set, ran the ECO of the kit update on that database with its own hand-off set,
ran the whole sign-off of both configurations with ``--release``, both sets of
own checks, the ECO's change count and the equivalence of the ECO's netlist
with the RTL, in 66 minutes on eight cores. It exited 0. The frozen layout
came out byte-identical to S4's, and every figure equals S4's and S5's.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 1641 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 311 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dpe_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS clock-check insertion 3.286 ns, skew 0.396 ns, clock slew 0.207 ns, worst over 6 pairs of mode and corner
    PASS clock-check insertion 3.348 ns, skew 0.407 ns, clock slew 0.214 ns, worst over 6 pairs of mode and corner
    PASS eco-changes banned 0, changed 0 of 41070 instances (0.00%, budget 2053)

Every own check and its self-test passed for both layouts: the reset check on
the RTL and on the synthesized (frozen) or final (ECO) netlist, the dry run
(scaled RC judging the ECO), the clock check, utilization (49.7%) and the scan
shift through all nine chains. The ECO's netlist was proved equal to the RTL.

=====================================  ===========  ===========
figure                                 dpe          dpe_eco
=====================================  ===========  ===========
setup worst slack, ss (ns)             +1.375       +1.338
hold worst slack, ff (ns)              +0.088       +0.089
core_clk mean insertion, ss (ns)       3.123        3.182
insertion at the latest register (ns)  3.286        3.348
skew, ss (ns)                          0.397        0.407
register clock-pin slew, tt (ps)       75.5         77.5
power at tt on the workload (mW)       138.2        139.6
static IR drop, VDD                    0.035%       0.035%
mutants caught, all and control        90%, 85%     90%, 85%
cells changed by the ECO               -            0 of 41,070
=====================================  ===========  ===========

Not judged by this run: metal density, the SoC grid's share of the IR drop,
and SRAM timing and power beyond their typical-only views.
