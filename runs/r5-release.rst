========================================
R5: release 1.3, from a clean checkout
========================================

``make signoff SIGNOFF_OPTIONS=--release`` was run in a fresh clone of commit
c3b77c2 with an empty home folder. It rebuilt the frozen design from
synthesis with the new clock tree, the ECO of the kit update and revision 2's
fix, each to its hand-off set, ran the sign-off command with ``--release`` on
the three configurations side by side, the own checks of each, the ECO's
change count, the equivalence of the ECO's and the fix's netlists and the
fix's mask check. It took 50 minutes on this machine, with the CI run of the
same commit beside it for its first 12 minutes, and exited 0.

.. code-block:: text

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 468 s
    SIGNOFF PASS dpe_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       9 of 9 items passed, 342 s
    SIGNOFF PASS dpe_fix: 31 passed; not applicable: rebuilt, levels, faults
    PASS clock-check insertion 3.093 ns, skew 0.464 ns, clock slew 0.265 ns, worst over 6 pairs of mode and corner
    PASS clock-check insertion 3.158 ns, skew 0.479 ns, clock slew 0.273 ns, worst over 6 pairs of mode and corner
    PASS eco-changes banned 0, changed 0 of 42217 instances (0.00%, budget 2110; 0.00% without the 1900 spares, budget 2015), spares changed 0
    PASS masks: unchanged nwell diff tap poly licon1 li1 nsdm psdm npc hvtp via3 met4 via4 met5

The stitched DEF and the three final DEFs came out byte-identical to those of
runs S9 to S11, and every figure of the three sign-off reports equals theirs
(record S9 to S11 for the table). The goals passed in all three: clock power
17.87, 18.32 and 18.32 mW against 19.2, and skew 0.467, 0.486 and 0.486 ns
against 0.7. The fix's frozen check passed on its nine items, via3 among the
kept layers. Both equivalence runs gave EQUIVALENT (exit 0), and every own
check and its self-test passed on the three layouts.

Not judged by this run: metal density, the SoC grid's share of the IR drop,
and SRAM timing and power beyond their typical-only views.
