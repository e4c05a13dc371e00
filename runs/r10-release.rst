=======================================
R10: release 1.7, from a clean checkout
=======================================

``make signoff SIGNOFF_OPTIONS=--release`` was run in a fresh clone of commit
98b60f2 with an empty home folder, with two CI runs beside it for its first
hour (98b60f2 passed in 22 min 56 s; the other is described below). It rebuilt the six
configurations to their hand-off sets, ran the sign-off command with
``--release`` on each, three at a time (``dpe_rev3`` after ``dpe_fix``, the
grade after the frozen design and the derivative after the ECO), then the own
checks of each, the ECO's change count, the six equivalence runs and the two
fixes' mask checks, with the twelve timing simulations beside them, and last
the timing simulation's self-test. It took 113 minutes 23 seconds (744 CPU minutes) and exited 0.

.. code-block:: text

    SIGNOFF PASS dpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dpe_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dpe_fix: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dpe_rev3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dpe_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dpe_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS timing-sim-dpe_rev3-slow dpe_rev3 slow: 362111 core cycles, tests resets, registers, stream,
      revision, read_reset, table_meet, crossing, scan passed, 2401 words and 8812 reads checked,
      0 mismatches, 0 unknowns, 0 violations outside the synchronizers' first stages ...
    PASS timing-sim 12 runs passed
    PASS timing-sim-self-test 9.0 ns: 200 setup violations, ...; 934 hold violations; SDF without
      u_core_rst.delayed_n[0]$_DFF_P_ caught; a repeated select row with another value caught; ...

The record check compared each configuration's figures with runs/signoff.csv
and passed, so the three revision 3 layouts gave the figures of runs S16 to
S18, and the other three those of S9 to S11. The twelve timing simulations
gave the counts of run T5 exactly (the table in doc/verification.rst, section
Timing simulation). The frozen design's stitched DEF and the final DEFs of
the frozen design, the ECO and revision 2 came out byte-identical to those of
run R9, and the final DEFs of the three revision 3 layouts to those of runs
V3, G7 and A2:

.. code-block:: text

    513614514d96626643daa5816d4e2df69435fbc79bb664420f2612145a7e66b5  dpe 3_2_stitch.def
    7494b0b065690dc2452e4b883c315b278c467cc880ef9b5a3f8be0200261bbe8  dpe 6_final.def
    012ba747e6ffed9703561e41167579341b2d526291a2cbec87d74144c1dd32e9  dpe_eco 6_final.def
    2bba19570d975de9e92f02d8922e1701a6d27d0ba9ea059419a0c5b656e9539c  dpe_fix 6_final.def
    8ff037195e5ddb7a1fba9d9b6784a0e7ce92429f696283a6b635ad3f16506fea  dpe_rev3 6_final.def
    78a1cf0ad2563b22aa1d925ca4ae66c1be1829ded562499e09e5fd10a9f8c654  dpe_100 6_final.def
    cb01e65137fbae3749ba4713c87ff56c13fb393e8520f7a60081cf3453f7baec  dpe_compact 6_final.def

Every own check and its self-test passed on the six layouts, the five final
equivalence runs (ECO, revision 2, revision 3, grade and derivative) gave
EQUIVALENT (exit 0), the ECO's change count was 0 of 42,217 instances with no
banned cell, and both fixes changed no base layer, li1, via3, met4, via4 or
met5. No line of the run's log starts with ``FAIL``.

A CI run of commit 6c65e93 beside R10 failed in ``grade-bench``: that commit
had changed the crossing sweeps of revision 3's bench to poll for the end of
an access, and on the grade's RTL the table write with a bin started turned
in different cycles with the short and the long reset. Commit bccc317 put
release 1.7's bench back, and CI passed on it in 16 min 53 s.

Not judged by this run: metal density in windows, the SoC grid's share of the
IR drop, SRAM timing and power beyond their typical-only views, and design
review E2 (a table write presented in the last cycle of a core reset with a
first word waiting).
