======================================
R2: release 1.1, from a clean checkout
======================================

``make signoff SIGNOFF_OPTIONS=--release`` was run in a fresh clone of
commit 7c3f72d, with an empty home folder. It rebuilt the frozen design with
its spare cells from synthesis to its hand-off set, ran the ECO of the kit
update on that database with its own hand-off set, ran the whole sign-off of
both configurations with ``--release``, both sets of own checks, the ECO's
change count and the equivalence of the ECO's netlist with the RTL, in
78 minutes on eight cores. It exited 0. The DEFs of both layouts came
out byte-identical to those of runs S6 and S7, and every figure of both
sign-off reports equals theirs but the simulators' run times.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 1746 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 300 s
    PASS  drc          3 of 3 items passed, 1919 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dpe_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS clock-check insertion 3.294 ns, skew 0.417 ns, clock slew 0.223 ns, worst over 6 pairs of mode and corner
    PASS clock-check insertion 3.354 ns, skew 0.425 ns, clock slew 0.226 ns, worst over 6 pairs of mode and corner
    PASS eco-changes banned 0, changed 0 of 43226 instances (0.00%, budget 2161; 0.00% without the 1900 spares, budget 2066), spares changed 0

=====================================  ===========  ===========
figure                                 dpe          dpe_eco
=====================================  ===========  ===========
setup worst slack, ss (ns)             +1.437       +1.387
hold worst slack, ff (ns)              +0.066       +0.073
core_clk mean insertion, ss (ns)       3.104        3.162
insertion at the latest register (ns)  3.294        3.354
skew, ss (ns)                          0.417        0.426
register clock-pin slew, tt (ps)       80.3         82.8
power at tt on the workload (mW)       138.5        139.9
static IR drop, VDD                    0.035%       0.035%
spare modules, cells                   190, 1,900   190, 1,900
cells changed, nets rerouted by ECO    -            0, 0
=====================================  ===========  ===========

Not judged by this run: metal density, the SoC grid's share of the IR drop,
and SRAM timing and power beyond their typical-only views.

Every own check and its self-test passed for both layouts: the reset check on
the RTL and on the synthesized (frozen) or final (ECO) netlist, the dry run,
the clock check, utilization (50.1%) and the scan shift through all nine
chains. The ECO's netlist was proved equal to the RTL.
