=============
Release notes
=============

Each release is signed off by ``make signoff SIGNOFF_OPTIONS=--release`` from
a clean checkout of its commit, and its release run is recorded in runs/.

=======  =======  ===========  ====================================================
release  commit   release run  configurations
=======  =======  ===========  ====================================================
1.8      7a9006c  R11          ``dpe``, ``dpe_eco``, ``dpe_fix``, ``dpe_rev4``,
                               ``dpe_100``, ``dpe_compact``
1.7      98b60f2  R10          ``dpe``, ``dpe_eco``, ``dpe_fix``, ``dpe_rev3``,
                               ``dpe_100``, ``dpe_compact``
1.6      12b6e4c  R9           ``dpe``, ``dpe_eco``, ``dpe_fix``, ``dpe_100``,
                               ``dpe_compact``
1.5      f70498b  R8           ``dpe``, ``dpe_eco``, ``dpe_fix``, ``dpe_100``,
                               ``dpe_compact``
1.4      859ac2a  R6           ``dpe``, ``dpe_eco``, ``dpe_fix``, ``dpe_100``
1.3      c3b77c2  R5           ``dpe``, ``dpe_eco``, ``dpe_fix``
1.2      2daf765  R4           ``dpe``, ``dpe_eco``, ``dpe_fix``
1.1      7c3f72d  R2           ``dpe``, ``dpe_eco``
1.0      5d35a63  R1           ``dpe``, ``dpe_eco`` (without spare cells)
=======  =======  ===========  ====================================================

To rebuild an older release, check its commit out in a checkout of its own
and run ``make signoff`` there, for example::

    git worktree add ../dpe-1.4 859ac2a
    make -C ../dpe-1.4 signoff

Release 1.8
===========

Release 1.8 adds revision 4, with which the usual table sequence can start
while a bin is part-way through its load (design review L1), and lays the
100 MHz grade and the compact derivative out again from it (specification,
section Revision 4).

- Revision 4 holds input at a bin's first word alone while
  ``CTRL.TABLES_READY`` is 0, so a bin that is part-way through its load when
  the bit is cleared, by a write or by a register reset, is loaded to its end,
  ``STATUS.IDLE`` rises once the bins in the block have left, and the table
  writes are performed. ``ID`` reads 0x44504504. Pins, the other registers
  and the cycles of a bin are revision 3's.
- ``dpe_rev4`` is revision 4 as a metal-only fix on revision 3's routed
  database, with the ``inv_4`` and ``nand2_2`` of spare module 123, the
  ``buf_4`` of module 116 and revision 2's ``ID`` multiplexer rewired: no cell
  added, moved or resized, and the base layers, li1 and via3 to met5
  unchanged. Revision 3's layout is built as its start and is no longer
  signed off on its own; release 1.7 signed it off at 98b60f2.
- ``dpe_100`` and ``dpe_compact`` are built from revision 4's sources. The
  derivative repairs antennas with diodes alone, since the repair's load gates
  had taken a banned ``clkinv_1``.
- The frozen design, the kit update's ECO and revision 2 are unchanged, and
  their DEFs are byte-identical to release 1.7's. L1 stands against them and
  against revision 3 as an erratum (integration notes, section Revision 4).
- Verification: the RTL testbench of revision 4 begins the table sequence at
  ten points of a bin, after ``CTRL`` writes and register resets, and fails on
  revision 3; the timing simulation runs on revision 4's netlists; the
  reference model checks the bound of the load slot's closing.
- Documents: the register port's latency at low clock ratios, the stall of a
  dropped table write, 1,136 cycles between bins, the reader's rate inside a
  bin, the timing of ``STATUS``, the bound of ``INPUT_HELD``'s slot closing,
  the recompressor's bit 61, the answer to unmapped addresses and the first
  access after a register reset (run D3).
- For the SoC: a new hand-off set for revision 4 and new sets for the grade
  and the derivative, and erratum L1 with its way round for software on
  earlier revisions.
- The timing simulation counts violations at registers without a reset
  during a core reset apart (design review D3); the grade shows 12 of them.

Run R11 (109 minutes) rebuilt the six configurations and gave SIGNOFF PASS
with ``--release`` for all six. Every own check, the five final equivalence
runs, the two fixes' mask checks, the twelve timing simulations and their
self-test passed. The DEFs of the frozen design, the ECO, revision 2 and
revision 3 came out byte-identical to those of run R10. CI took 21 minutes
24 seconds from a clean clone of commit 7a9006c, with the release run beside
it.

Release 1.7
===========

Release 1.7 adds revision 3, which makes the register crossing safe across a
core reset (design review D4), and lays the 100 MHz grade and the compact
derivative out again from it (specification, section Revision 3).

- Revision 3 takes the core side's request synchronizer and its acknowledge
  off the core reset, so that an access that the core acknowledged before a
  core reset keeps its acknowledge and read data until the register side
  drops the request, and is not performed again. ``ID`` reads 0x44504503.
  Pins, the other registers and the cycles of a bin are revision 2's.
- ``dpe_rev3`` is revision 3 as a metal-only fix on revision 2's routed
  database, with one spare ``mux2_2`` and one spare tie output of module 140:
  no cell added, moved or resized, and the base layers, li1 and via3 to met5
  unchanged. The fix stage now cuts back only the wiring that served a pin
  that leaves its net, so that the net keeps its met4 and via3.
- ``dpe_100`` and ``dpe_compact`` are built from revision 3's sources with
  their own flows and settings. Their revision 2 layouts of release 1.6 remain
  buildable from commit 12b6e4c (see above).
- The frozen design, the kit update's ECO and revision 2 are unchanged, and
  their DEFs are byte-identical to release 1.6's. D4 stands against them as an
  erratum (integration notes, section Revision 3).
- Verification: a proof of the crossing across both resets (``make
  rev3-proofs``, run F3) passes on revision 3 and fails with D4's case on
  revision 2; the RTL testbench of revision 3 asserts a core reset in each
  cycle of crossing accesses; the timing simulation gains a crossing test on
  revision 3's netlists, which shows D4 on revision 2's netlist (run T5), and
  tests of a read cut by a register reset and of a table write against a
  bin's first word.
- The shift constraints state the reasons of their reset and crossing
  exceptions as they hold in shift mode. Only comments changed, and the
  layouts did not.
- For the SoC: a new hand-off set for revision 3, new hand-off sets for the
  grade and the derivative, and both resets asserted together at power-up
  (interface description, section Resets).

Run R10 (113 minutes) rebuilt the six configurations and gave SIGNOFF PASS
with ``--release`` for all six. Every own check, the five final equivalence runs,
the two fixes' mask checks, the twelve timing simulations and their
self-test passed. The frozen design's, the ECO's and revision 2's DEFs came
out byte-identical to those of run R9. CI took 22 minutes 56 seconds from a
clean clone of commit 98b60f2, with the release run beside it.

Release 1.6
===========

Release 1.6 adds a timing simulation of every hand-off netlist with the
delays of its layout back-annotated at the slow and the fast corner
(doc/verification.rst, section Timing simulation). The layouts are those of
release 1.5, and the timing simulation changes none of them.

- The hand-off stage writes the SDF of ss_100C_1v60 and ff_n40C_1v95 into
  every hand-off set (``dpe_ss_100C_1v60.sdf``, ``dpe_ff_n40C_1v95.sdf``), and
  beside the results the mean clock arrivals and the synchronizers' first
  stages, which the simulation reads.
- ``make timing-sim`` runs the ten simulations, each of the five final
  netlists at both corners, and ``make signoff`` runs them as well.
- For the SoC: every hand-off set gains the two SDF files.
- The plan was reviewed before the testbench was written (doc/design_review.rst,
  section Timing simulation review, D1 to D8). D4, a core reset that cuts a
  crossing ``STATUS`` read short, stays open, and its fix is a change of the
  RTL.

Run R9 (130 minutes, as long as R8, since the ten simulations run beside the
own checks) rebuilt the five configurations and gave SIGNOFF PASS with
``--release`` for all five. Every own check, the four equivalence runs, the
fix's mask check, the ten timing simulations and their self-test passed, and
the six DEFs came out byte-identical to those of run R8. CI took 21 minutes
44 seconds from a clean clone of commit 12b6e4c, with the release run beside
it.

Release 1.5
===========

Release 1.5 adds the compact derivative (specification, section Compact
derivative). It is revision 2 at 80 MHz with the same function, registers,
``ID``, cycles, port edges and pin order, laid out anew by the released flow
on the updated kit in the second SoC's 2:1 slot of 2,683.2 by 1,341.6 um
(signoff/dpe_compact.toml with its locked limits, compact/,
build/dpe_compact). The five SRAMs of the north row stand 51 um apart with
30 um side channels, and both rows are turned over so that port 0 faces the
spine and only port 1's read data pass the gaps. The first macro plan met
every target at global route and at sign-off (runs A1 and S14), so no second
plan was needed. Every configuration now signs off with the kit's metal
density rules. The four configurations released before are unchanged: the
stitched DEF of the frozen design and the final DEFs of all four rebuild
byte for byte as in release 1.4 (run N1).

Run R8 (130 minutes) rebuilt the five configurations and gave SIGNOFF PASS
with ``--release`` for all five, density, goals and record included. Every
own check passed on the five layouts, as did the equivalence of the ECO's,
the fix's, the grade's and the derivative's netlists and the fix's mask
check, and the six DEFs came out byte-identical to those of runs R6 and S15.
An earlier attempt (run R7) gave the same five verdicts but ran out of disk
in its own checks. A release run writes about 20 GB under build/. CI took
17 minutes 40 seconds from a clean clone of commit f70498b.

- A fifth configuration, the compact derivative: signoff/dpe_compact.toml
  with the locked limits of signoff/dpe_compact.limits.toml and a goal of
  119.4 mW of total power. compact/ holds its settings and its make targets,
  and its sources are revision 2's patched copy (``make compact``). Records
  A1 and S14, and the review of the plan in doc/design_review.rst, section
  Compact derivative review (K1 to K7).
- The floorplan script takes a side channel, south SRAMs under named north
  ones and a slot by setting. The floorplan check holds the die to the slot
  and its aspect ratio and measures channels from the core's edges.
- Every sign-off configuration runs the kit's density rules.
- Placement's read-capture match is a plain procedure, and the grade's RTL
  patch aligns the connections of ``u_fft`` (spaces only).
- For the SoC: the four hand-off sets released before are unchanged. The
  derivative's set has its own abstract and timing views
  (doc/integration.rst, section Compact derivative).

The derivative's bench, mutants and coverage and the equivalence of its
final netlist with revision 2's RTL run in ``make signoff``, not in
``make ci``, which takes its flow through scan stitching, the floorplan
check and the early sign-off.

Metal density
-------------

Clear area of each metal over the whole die. The kit's density deck bounds
each metal's density from above over the whole die, so the clear area must
be at least 0.4, and no layout needs fill.

==================  =============  ======================  ====
configuration       li1            met1 to met5            run
==================  =============  ======================  ====
frozen design       0.474          0.788 to 0.911          N1
ECO, updated kit    0.474          0.788 to 0.911          N1
revision 2 fix      0.474          0.788 to 0.910          N1
100 MHz grade       0.476          0.786 to 0.904          N1
compact derivative  0.570          0.782 to 0.904          S15
==================  =============  ======================  ====

Release 1.4
===========

Release 1.4 adds the 100 MHz grade (specification, section 100 MHz grade),
revision 2 with ``core_clk`` at 10 ns and the same function, registers,
``ID``, pins, outline and cycles, synthesized and laid out anew by the
released flow on the updated kit (signoff/dpe_100.toml, build/dpe_100). A
trial of revision 2's RTL at 10 ns met every path (run G1), so no pipeline
stage was added. The grade's one RTL patch (grade/rtl.patch) releases the
core reset by one register for each of twelve regions, and placement puts
each of them among the registers that it resets and the SRAM port 1 capture
registers at their pins. The three configurations released before are
unchanged, and their four DEFs rebuild byte for byte as in release 1.3. Run
R6 (103 minutes) gave SIGNOFF PASS with ``--release`` for all four
configurations.

- A fourth configuration, the 100 MHz grade: signoff/dpe_100.toml with goals
  for the 10 ns period, a frame at 10 ns and 24.0 mW of clock power. grade/
  holds its settings, its RTL patch and its make targets, and its sources are
  revision 2's patched copy with that patch (``make grade``). Records G1 to
  G6, S12 and S13, and the review of the plan in doc/design_review.rst,
  section 100 MHz grade review (H1 to H6).
- The flow's stages take the settings file, the kit that it names, the
  period (``CORE_PERIOD`` in the functional constraints) and the sources
  from variables, and stop at the floorplan if synthesis exceeds the
  settings' cell area budget. Placement can place the core reset's release
  registers by region and the SRAM capture registers at their pins. The
  80 MHz design names none, so its layouts are unchanged.
- An own check of SRAM setup slack by group (sram-slack), on all four
  layouts.
- The modes and the 80 MHz clock power goal moved from the shared part of
  the sign-off configuration to signoff/dpe_80mhz.toml.
- For the SoC: the three hand-off sets released before are unchanged. The
  grade's set has the same abstract and its own timing views at 10 ns
  (doc/integration.rst, section 100 MHz grade).

Release 1.3
===========

Release 1.3 recovers clock power in the clock stage alone (specification,
section Clock tree). The RTL stays frozen at commit 9d5af78, and synthesis,
floorplan, pins, macro placement, power grid, spares and scan stitching are
those of release 1.2, whose stitched DEF is unchanged. The kit update's ECO
and revision 2's fix are applied to the new base by their own stages. Run R5
(50 minutes) gave SIGNOFF PASS with ``--release`` for the three
configurations, and its DEFs are those of runs S9 to S11.

- The clock trees (flow/cts.tcl): every branch's tree, behind its gate at
  the die centre, spans only the box of its own registers in each region,
  and leaves and terminals are sized by load. The leaf nearest each spare
  register keeps room for it. Clock power fell from 38.38 to 17.87 mW, total
  power from 138.46 to 118.10 mW and clock cell area from 60,750 to
  20,126 um2, and hold buffers rose from 45 to 73 (runs R4 and S9). Records
  C1, C2 and S9, and the review of the plan in doc/design_review.rst,
  section Clock tree review (K1 to K7).
- The flow estimates clock power by part of the tree at each stage
  (flow/clock_power.tcl), within 1% of sign-off's power check on four
  layouts.
- Revision 2's edit list checks cell functions at any drive and finds the
  buffered ``cube_rd_valid`` and the scan link by query, and the scan input
  takes module 106's buffer. The fix uses 12 spare cells and changes 34 nets,
  where it used 11 and changed 32.
- signoff/dpe_fix.toml keeps via3 as well as met4, via4 and met5. li1 keeps
  its drawing too but is left out of the check, with the reason beside
  ``[frozen]``.
- The sign-off configurations hold clock power to 19.2 mW and skew to
  0.7 ns, and the own clock check holds the insertion at the latest register
  to 3.35 ns and its late arrival to under 3.5 ns. Release 1.2's ECO and fix
  had 3.354 ns there and 3.522 ns late, 4 ps over the target.
- For the SoC: the same outline, pins and obstructions, new antenna figures
  on 232 pins, and the same 1,087 arcs with the ``core_clk`` tree 0.20 to
  0.29 ns shorter at ss (doc/integration.rst, section Release 1.3).

Release 1.2
===========

Release 1.2 adds revision 2 of the block as a metal-only fix on the kit
update's routed database (specification, section Revision 2). ``ID`` reads
0x44504502 and ``STATUS`` bit 5 is the sticky bit ``INPUT_HELD``. Eleven
spare cells are wired in, 32 nets change, and no cell is added, removed,
resized or moved. The fix changes six masks (mcon, met1, via, met2, via2 and
met3). The frozen design and the kit update's ECO are those of release 1.1.
Run R3 failed only the fix's ``record`` check on four figures that were not
yet recorded, and run R4 gave SIGNOFF PASS for the three configurations.

- Revision 2 (``make fix``): the edit list eco/revision2/edits.tcl wires the
  spare cells into the kit update's netlist, the changed nets are routed
  below met4 with every other net held, and the result is spliced into the
  start DEF. signoff/dpe_fix.toml keeps ports, pins, outline, base layers,
  met4, via4 and met5 of the kit update's layout. Records F1, F2 and S8.
- Revision 2's RTL, bench and model are patches in eco/revision2/ that make
  applies to a copy. The bench checks ``INPUT_HELD`` at the ports in every
  run and in a twelfth run, ``input_held``, and a proof shows that a set wins
  over a clear.
- The whole sign-off runs the configurations side by side.
- For the SoC: the third hand-off set has release 1.1's abstract. The timing
  views keep their arcs, and 46 setup arcs at ss change by up to 0.72 ns
  (``csr_write``), all far inside the port budgets.

Release 1.1
===========

Release 1.1 adds spare cells in the frozen design's base layers
(specification, section Spare cells), 190 modules of 1,900 cells, with the
RTL unchanged, and takes the kit update again on the new database. Records
P2 to P5 give the spare cells' cost and the scan enable tree and clock pad
fixes that followed, and record E3 the banned-cell swap on a copy with
banned cells planted. Run R2 gave SIGNOFF PASS for both configurations, and
its DEFs are those of runs S6 and S7.

Release 1.0
===========

Release 1.0 is the frozen design, with its RTL frozen at commit 9d5af78, and
the ECO of the late kit update. On the frozen layout the updated kit fails
nothing, so the ECO changes no cell. Run R1 gave SIGNOFF PASS for both
configurations, and the own checks passed on both layouts.
