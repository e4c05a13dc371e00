======================================
R9: release 1.6, from a clean checkout
======================================

``make signoff SIGNOFF_OPTIONS=--release`` was run in a fresh clone of commit
12b6e4c with an empty home folder, with the CI run of the same commit beside
it for its first 22 minutes (CI passed in 21 min 44 s). It rebuilt the five
configurations to their hand-off sets, SDF included, ran the sign-off command
with ``--release`` on each, three at a time, then the own checks, the ECO's
change count, the four equivalence runs and the fix's mask check, with the
ten timing simulations beside them, and last the timing simulation's
self-test. It took 129 minutes 37 seconds (776 CPU minutes) and exited 0,
as long as run R8 without the simulations, since they ran beside the own
checks.

.. code-block:: text

    SIGNOFF PASS dpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dpe_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dpe_fix: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dpe_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dpe_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS timing-sim-dpe-slow dpe slow: 47352 core cycles, tests resets, registers, stream, revision, scan
      passed, 2401 words and 314 reads checked, 0 mismatches, 0 unknowns, 0 violations outside the
      synchronizers' first stages (19 at them) over 12 resets, 1052.0 cycles a bin; annotation complete
      (107221 delay, 120029 interconnect and 115028 check rows); ...
    PASS timing-sim 10 runs passed
    PASS timing-sim-self-test 9.0 ns: 200 setup violations, ...; 934 hold violations; SDF without
      u_core_rst.delayed_n[0]$_DFF_P_ caught; a repeated select row with another value caught; unknown
      instance caught

The ten timing simulations gave the counts of run T3 exactly (the table in
doc/verification.rst, section Timing simulation). The frozen design's
stitched DEF and the final DEFs of the five configurations came out
byte-identical to those of run R8, and the ten SDF files to those of run T3:

.. code-block:: text

    513614514d96626643daa5816d4e2df69435fbc79bb664420f2612145a7e66b5  dpe 3_2_stitch.def
    7494b0b065690dc2452e4b883c315b278c467cc880ef9b5a3f8be0200261bbe8  dpe 6_final.def
    012ba747e6ffed9703561e41167579341b2d526291a2cbec87d74144c1dd32e9  dpe_eco 6_final.def
    2bba19570d975de9e92f02d8922e1701a6d27d0ba9ea059419a0c5b656e9539c  dpe_fix 6_final.def
    1ae778b28d82611f3b77e8868d5193cad3313b538ba32c13df5f3aea42c696fe  dpe_100 6_final.def
    d6081c2d8d08cd9047c769b775e4241c086274c0623bc89c2ff42ecdcc708402  dpe_compact 6_final.def

Every own check and its self-test passed on the five layouts, the four
equivalence runs gave EQUIVALENT (exit 0), the ECO's change count was 0 of
42,217 instances with no banned cell, and the fix changed no base layer.
No line of the run's log starts with ``FAIL``.

Not judged by this run: metal density in windows, the SoC grid's share of
the IR drop, SRAM timing and power beyond their typical-only views, and the
case of design review D4.
