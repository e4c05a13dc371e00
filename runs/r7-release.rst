===============================================
R7 and R8: release 1.5, from a clean checkout
===============================================

R7
--

``make signoff SIGNOFF_OPTIONS=--release`` was run in a fresh clone of commit
f70498b with an empty home folder, with the CI run of the same commit beside
it for its first 18 minutes (CI passed in 17 min 40 s). It rebuilt the five
configurations to their hand-off sets and ran the sign-off command with
``--release`` on each, three at a time. All five gave SIGNOFF PASS, density,
goals and record included:

.. code-block:: text

    SIGNOFF PASS dpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dpe_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dpe_fix: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dpe_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dpe_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The machine's disk then filled, with this clone, two others and earlier
work in the build cache on it, and the own checks that follow the sign-off
runs failed for that reason alone:

.. code-block:: text

    FAIL clock-check crashed: OSError: [Errno 28] No space left on device: '/var/tmp/r7/build/scripts/clock'
    FAIL scan-shift crashed: OSError: [Errno 28] No space left on device: '/var/tmp/r7/build/scripts/scan_shift'

The run was then stopped by hand during the fix's own checks, so R7 is not a
release.
The cache's old scratch was removed, and run R8 repeated the whole of it in
a new clone of the same commit with 74 GB free. A release run writes about
20 GB under build/.

R8
--

``make signoff SIGNOFF_OPTIONS=--release`` was run again in a fresh clone of
commit f70498b with an empty home folder. It rebuilt the five configurations,
ran the sign-off command with ``--release`` on each, the own checks of each,
the ECO's change count, the equivalence of the ECO's, the fix's, the grade's
and the derivative's final netlists, and the fix's mask check. It took
130 minutes and exited 0.

.. code-block:: text

    SIGNOFF PASS dpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dpe_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dpe_fix: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dpe_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 1888 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dpe_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS clock-check insertion 3.212 ns, skew 0.570 ns, clock slew 0.268 ns, worst over 6 pairs of mode and corner
    PASS sram-slack worst slack read 2.939, address 9.085, write 8.238, select 8.695 ns at ss_100C_1v60 in func, core_clk 12.5 ns (6_final.def)
    PASS scan-shift 9 chains shift 1217 pseudo-random bits out exactly their length later (core_clk chains 960 to 961 stages, reg_clk chain 82, 7766 stages in all)
    PASS masks: unchanged nwell diff tap poly licon1 li1 nsdm psdm npc hvtp via3 met4 via4 met5

The frozen design's stitched DEF and the final DEFs of the four released
configurations came out byte-identical to those of run R6, and the
derivative's to that of runs A1, S14 and S15:

.. code-block:: text

    513614514d96626643daa5816d4e2df69435fbc79bb664420f2612145a7e66b5  dpe 3_2_stitch.def
    7494b0b065690dc2452e4b883c315b278c467cc880ef9b5a3f8be0200261bbe8  dpe 6_final.def
    012ba747e6ffed9703561e41167579341b2d526291a2cbec87d74144c1dd32e9  dpe_eco 6_final.def
    2bba19570d975de9e92f02d8922e1701a6d27d0ba9ea059419a0c5b656e9539c  dpe_fix 6_final.def
    1ae778b28d82611f3b77e8868d5193cad3313b538ba32c13df5f3aea42c696fe  dpe_100 6_final.def
    d6081c2d8d08cd9047c769b775e4241c086274c0623bc89c2ff42ecdcc708402  dpe_compact 6_final.def

Every figure of the five sign-off reports equals that of its record (runs
S9, S10, S11, S13 and S15, in runs/signoff.csv), and the goals passed in all
five: the derivative's die area of 3,598,037 um2 within 3,564,000 to
3,600,000, its clock power of 17.88 mW against 19.2 and its power of 117.77
mW against 119.4. The drc check ran the kit's density rules on all five
layouts. The four equivalence runs gave EQUIVALENT (exit 0), and every own
check and its self-test passed on the five layouts.

Not judged by this run: metal density in windows, the SoC grid's share of
the IR drop, and SRAM timing and power beyond their typical-only views.
