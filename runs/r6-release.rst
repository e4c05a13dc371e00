========================================
R6: release 1.4, from a clean checkout
========================================

``make signoff SIGNOFF_OPTIONS=--release`` was run in a fresh clone of commit
859ac2a with an empty home folder. It rebuilt the frozen design from
synthesis, the ECO of the kit update, revision 2's fix and the 100 MHz grade,
each to its hand-off set, ran the sign-off command with ``--release`` on the
four configurations, three at a time with the grade's after the frozen
design's, the own checks of each, the ECO's change count, the equivalence of
the ECO's, the fix's and the grade's netlists and the fix's mask check. It
took 103 minutes on this machine, with the CI run of the same commit beside
it for its first 16 minutes (CI passed in 16 min 26 s), and exited 0.

.. code-block:: text

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 382 s
    SIGNOFF PASS dpe_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       9 of 9 items passed, 508 s
    SIGNOFF PASS dpe_fix: 31 passed; not applicable: rebuilt, levels, faults
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dpe_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS clock-check insertion 3.141 ns, skew 0.516 ns, clock slew 0.335 ns, worst over 6 pairs of mode and corner
    PASS sram-slack worst slack read 2.545, address 5.755, write 5.493, select 6.057 ns at ss_100C_1v60 in func, core_clk 10 ns (6_final.def)
    PASS scan-shift 9 chains shift 1218 pseudo-random bits out exactly their length later (core_clk chains 961 to 962 stages, reg_clk chain 82, 7777 stages in all)
    PASS masks: unchanged nwell diff tap poly licon1 li1 nsdm psdm npc hvtp via3 met4 via4 met5

The stitched DEF and the three final DEFs of the released configurations came
out byte-identical to those of run R5, and the grade's final DEF to that of
run S13:

.. code-block:: text

    513614514d96626643daa5816d4e2df69435fbc79bb664420f2612145a7e66b5  dpe 3_2_stitch.def
    7494b0b065690dc2452e4b883c315b278c467cc880ef9b5a3f8be0200261bbe8  dpe 6_final.def
    012ba747e6ffed9703561e41167579341b2d526291a2cbec87d74144c1dd32e9  dpe_eco 6_final.def
    2bba19570d975de9e92f02d8922e1701a6d27d0ba9ea059419a0c5b656e9539c  dpe_fix 6_final.def
    1ae778b28d82611f3b77e8868d5193cad3313b538ba32c13df5f3aea42c696fe  dpe_100 6_final.def

Every figure of the four sign-off reports equals that of its record (runs S9,
S10, S11 and S13, in runs/signoff.csv), and the goals passed in all four: the
grade's period of 10 ns, its frame of 2.92 ms at 10 ns and its clock power of
22.94 mW against 24.0, and 17.87, 18.32 and 18.32 mW against 19.2 for the
80 MHz configurations. The three equivalence runs (the ECO's, the fix's and
the grade's final netlist against its RTL) gave EQUIVALENT (exit 0), and
every own check and its self-test passed on the four layouts, the new SRAM
slack check among them (read 3.353, 3.256 and 3.256 ns at 12.5 ns on the
released layouts, 2.545 ns at 10 ns on the grade's).

Not judged by this run: metal density, the SoC grid's share of the IR drop,
and SRAM timing and power beyond their typical-only views.
