=======================================
R11: release 1.8, from a clean checkout
=======================================

``make signoff SIGNOFF_OPTIONS=--release`` was run in a fresh clone of commit
7a9006c with an empty home folder, with a CI run of the same commit beside it
for its first 21 minutes (it passed in 21 min 24 s). It rebuilt the six
configurations to their hand-off sets, revision 3's layout on the way to
revision 4's, ran the sign-off command with ``--release`` on each, three at a
time (``dpe_rev4`` after ``dpe_fix``, the grade after the frozen design and
the derivative after the ECO), then the own checks of each, the ECO's change
count, the five final equivalence runs and the two fixes' mask checks, with
the twelve timing simulations beside them, and last the timing simulation's
self-test. It took 108 minutes 47 seconds and exited 0.

.. code-block:: text

    SIGNOFF PASS dpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dpe_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dpe_fix: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dpe_rev4: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dpe_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dpe_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS timing-sim-dpe_100-slow dpe_100 slow: 409362 core cycles, tests resets, registers, stream,
      revision, read_reset, table_meet, crossing, scan passed, 2400 words and 9119 reads checked,
      0 mismatches, 0 unknowns, 0 violations outside the synchronizers' first stages (29 at them,
      12 at registers without a reset during a core reset) ...
    PASS timing-sim 12 runs passed
    PASS timing-sim-self-test a register with a reset inside a core reset, and registers without one
      outside it or inside a register reset, still fail; 9.0 ns: 200 setup violations, ...

The record check compared each configuration's figures with runs/signoff.csv
and passed, so revision 4, the grade and the derivative gave the figures of
runs S19 to S21, and the other three those of S9 to S11. The frozen design's
stitched DEF and the final DEFs of the frozen design, the ECO and revision 2
came out byte-identical to those of run R10, revision 3's as well, and the
final DEFs of the three revision 4 layouts to those of runs V4, G8 and A3:

.. code-block:: text

    513614514d96626643daa5816d4e2df69435fbc79bb664420f2612145a7e66b5  dpe 3_2_stitch.def
    7494b0b065690dc2452e4b883c315b278c467cc880ef9b5a3f8be0200261bbe8  dpe 6_final.def
    012ba747e6ffed9703561e41167579341b2d526291a2cbec87d74144c1dd32e9  dpe_eco 6_final.def
    2bba19570d975de9e92f02d8922e1701a6d27d0ba9ea059419a0c5b656e9539c  dpe_fix 6_final.def
    8ff037195e5ddb7a1fba9d9b6784a0e7ce92429f696283a6b635ad3f16506fea  dpe_rev3 6_final.def
    b203b50d844fca32faa9d663bb7495809fa3d0fe302d221086d3581184d9a01d  dpe_rev4 6_final.def
    3f5ba3c5d8ef4aed58f9867fcf8784fe2f81eac745116d003211e0e397dc6d54  dpe_100 6_final.def
    542d7912ee814f145ffd33ded26851ce9af5004e7194d57d3a46bade54b24ec9  dpe_compact 6_final.def

Every own check and its self-test passed on the six layouts, the five final
equivalence runs (ECO, revision 2, revision 4, grade and derivative) gave
EQUIVALENT (exit 0), the ECO's change count was 0 of 42,217 instances with no
banned cell, and both fixes changed no base layer, li1, via3, met4, via4 or
met5. The twelve timing simulations gave the counts of this session's runs
on the same layouts (run G8), with 12 violations set apart on the grade at
ss and none on any other run. No line of the run's log starts with ``FAIL``.

Not judged by this run: revision 3's own sign-off (release 1.7, run R10),
metal density in windows, the SoC grid's share of the IR drop, SRAM timing
and power beyond their typical-only views, design review E2 (a table write
presented in the last cycle of a core reset with a first word waiting), and
the table sequence at gate level.
