====
Runs
====

Every run of the flow that decided something. Slack is at ss_100C_1v60 in the
``func`` mode unless a row says otherwise; area is the standard-cell area
without taps.

===  =======  ===========  ========  ========  =========  ========  =====  ==============
run  commit   stage        WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC    area (um2)
===  =======  ===========  ========  ========  =========  ========  =====  ==============
P1   a4ee247  placement    0.00      0.00      +0.28      n/a       n/a    339,931 synth.
S1   9d5af78  signoff      0.00      0.00      +0.080 ff  0         0      483,708
S2   5ed88ba  signoff      0.00      0.00      +0.074 ff  0         0      501,729
S3   eef4c13  signoff      0.00      0.00      +0.074 ff  0         0      501,729
S4   43c7f1c  signoff      0.00      0.00      +0.088 ff  0         0      506,632
E1   6ad0b79  ECO          0.00      0.00      +0.071 ff  0         n/a    501,751
E2   43c7f1c  ECO          0.00      0.00      +0.089 ff  0         n/a    506,632
S5   43c7f1c  ECO signoff  0.00      0.00      +0.089 ff  0         0      506,632
R1   5d35a63  release      0.00      0.00      +0.088 ff  0         0      506,632
R1   5d35a63  ECO release  0.00      0.00      +0.089 ff  0         0      506,632
P2   (trial)  route        0.00      0.00      +0.035 ff  0         n/a    n/a
P3   (trial)  route        0.00      0.00      +0.088 ff  0         n/a    n/a
P4   7a2d07d  route        0.00      0.00      +0.103 ff  0         n/a    n/a
P5   c509f94  signoff      0.00      0.00      +0.086 ff  0         0      ~525,600
S6   092a5d8  signoff      0.00      0.00      +0.066 ff  0         0      523,057
S7   9671dea  ECO signoff  0.00      0.00      +0.073 ff  0         0      523,057
E3   0b3a2ff  ECO planted  0.00      0.00      +0.073 ff  0         n/a    n/a
R2   7c3f72d  release      0.00      0.00      +0.066 ff  0         0      523,057
R2   7c3f72d  ECO release  0.00      0.00      +0.073 ff  0         0      523,057
F1   (trial)  fix route    0.00      0.00      +0.073 ff  n/a       0      523,057
F2   89e6221  fix route    0.00      0.00      +0.073 ff  n/a       0      523,057
S8   9a2e459  fix signoff  0.00      0.00      +0.073 ff  0         0      523,057
R3   56c6489  release      0.00      0.00      +0.073 ff  0         0      523,057
R4   2daf765  release      0.00      0.00      +0.066 ff  0         0      523,057
R4   2daf765  ECO release  0.00      0.00      +0.073 ff  0         0      523,057
R4   2daf765  fix release  0.00      0.00      +0.073 ff  0         0      523,057
C1   (trial)  route        0.00      0.00      +0.058 ff  0         n/a    n/a
C2   75c3662  route        0.00      0.00      +0.072 ff  0         n/a    n/a
S9   0076e80  signoff      0.00      0.00      +0.050 ff  0         0      486,718
S10  0076e80  ECO signoff  0.00      0.00      +0.056 ff  0         0      486,718
S11  0076e80  fix signoff  0.00      0.00      +0.056 ff  0         0      486,718
R5   c3b77c2  release      0.00      0.00      +0.050 ff  0         0      486,718
R5   c3b77c2  ECO release  0.00      0.00      +0.056 ff  0         0      486,718
R5   c3b77c2  fix release  0.00      0.00      +0.056 ff  0         0      486,718
G1   (trial)  route        0.00      0.00      +0.054 ff  0         n/a    n/a
G2   086d820  signoff      0.00      0.00      +0.075 ff  0         0      500,525
G3   1f3433b  glob. route  0.00      0.00      +0.113 ff  0         n/a    n/a
G4   09899e0  route        0.00      0.00      +0.098 ff  0         n/a    n/a
S12  6e3399a  signoff      0.00      0.00      +0.063 ff  0         0      505,436
G6   1392c6d  glob. route  0.00      0.00      +0.106 ff  0         n/a    n/a
S13  1392c6d  signoff      0.00      0.00      +0.055 ff  0         0      507,718
R6   859ac2a  release      0.00      0.00      +0.050 ff  0         0      486,718
R6   859ac2a  ECO release  0.00      0.00      +0.056 ff  0         0      486,718
R6   859ac2a  fix release  0.00      0.00      +0.056 ff  0         0      486,718
R6   859ac2a  grade rel.   0.00      0.00      +0.055 ff  0         0      507,718
A1   (trial)  glob. route  0.00      0.00      +0.072 ff  0         n/a    n/a
A1   (trial)  route        0.00      0.00      +0.064 ff  0         0      n/a
S14  c929095  signoff      0.00      0.00      +0.055 ff  0         0      478,974
S15  c9ffcf6  signoff      0.00      0.00      +0.055 ff  0         0      478,974
R7   f70498b  release      0.00      0.00      +0.050 ff  0         0      486,718
R8   f70498b  release      0.00      0.00      +0.050 ff  0         0      486,718
R8   f70498b  ECO release  0.00      0.00      +0.056 ff  0         0      486,718
R8   f70498b  fix release  0.00      0.00      +0.056 ff  0         0      486,718
R8   f70498b  grade rel.   0.00      0.00      +0.055 ff  0         0      507,718
R8   f70498b  compact rel  0.00      0.00      +0.055 ff  0         0      478,974
T1   (trial)  timing sim   n/a       n/a       n/a        n/a       n/a    n/a
T2   (trial)  timing sim   n/a       n/a       n/a        n/a       n/a    n/a
T3   12b6e4c  timing sim   n/a       n/a       n/a        n/a       n/a    n/a
T4   (probe)  timing sim   n/a       n/a       n/a        n/a       n/a    n/a
R9   12b6e4c  release      0.00      0.00      +0.050 ff  0         0      486,718
R9   12b6e4c  ECO release  0.00      0.00      +0.056 ff  0         0      486,718
R9   12b6e4c  fix release  0.00      0.00      +0.056 ff  0         0      486,718
R9   12b6e4c  grade rel.   0.00      0.00      +0.055 ff  0         0      507,718
R9   12b6e4c  compact rel  0.00      0.00      +0.055 ff  0         0      478,974
V1   (trial)  fix route    0.00      0.00      +0.081 ff  n/a       0      486,718
V2   (trial)  fix route    0.00      0.00      +0.081 ff  n/a       0      486,718
V3   ab0181f  fix route    0.00      0.00      +0.081 ff  n/a       0      486,718
G7   ec48fc8  route        0.00      0.00      +0.085 ff  0         0      n/a
A2   ec48fc8  route        0.00      0.00      +0.053 ff  0         0      n/a
S16  ab0181f  fix signoff  0.00      0.00      +0.056 ff  0         0      486,718
S17  86a4efc  grade sign.  0.00      0.00      +0.073 ff  0         0      505,841
S18  86a4efc  compact sig  0.00      0.00      +0.120 ff  0         0      491,065
F3   201a3fa  proof        n/a       n/a       n/a        n/a       n/a    n/a
T5   b6cc02b  timing sim   n/a       n/a       n/a        n/a       n/a    n/a
R10  98b60f2  release      0.00      0.00      +0.050 ff  0         0      486,718
R10  98b60f2  ECO release  0.00      0.00      +0.056 ff  0         0      486,718
R10  98b60f2  fix release  0.00      0.00      +0.056 ff  0         0      486,718
R10  98b60f2  rev3 rel.    0.00      0.00      +0.056 ff  0         0      486,718
R10  98b60f2  grade rel.   0.00      0.00      +0.073 ff  0         0      505,841
R10  98b60f2  compact rel  0.00      0.00      +0.120 ff  0         0      491,065
D3   7539181  RTL figures  n/a       n/a       n/a        n/a       n/a    n/a
V4   8eb067e  fix route    0.00      0.00      +0.081 ff  n/a       0      486,718
G8   6873311  route        0.00      0.00      +0.100 ff  0         0      n/a
A3   6873311  route        0.00      0.00      +0.048 ff  0         0      n/a
S19  24789da  fix signoff  0.00      0.00      +0.056 ff  0         0      486,718
S20  24789da  grade sign.  0.00      0.00      +0.117 ff  0         0      502,854
S21  24789da  compact sig  0.00      0.00      +0.046 ff  0         0      482,390
R11  7a9006c  release      0.00      0.00      +0.050 ff  0         0      486,718
R11  7a9006c  ECO release  0.00      0.00      +0.056 ff  0         0      486,718
R11  7a9006c  fix release  0.00      0.00      +0.056 ff  0         0      486,718
R11  7a9006c  rev4 rel.    0.00      0.00      +0.056 ff  0         0      486,718
R11  7a9006c  grade rel.   0.00      0.00      +0.117 ff  0         0      502,854
R11  7a9006c  compact rel  0.00      0.00      +0.046 ff  0         0      482,390
D4   06e8df8  RTL figures  n/a       n/a       n/a        n/a       n/a    n/a
===  =======  ===========  ========  ========  =========  ========  =====  ==============

ECO rows are timed with the updated Liberty on the scaled extraction; E1 ran
on the S3 layout and E2 and S5 on the S4 layout, S7 on the S6 layout and E3 on
a copy of it with banned cells planted. Rows P2 to P4 give the flow's own
final report, since no whole sign-off ran on them; P2 and P3 ran from
uncommitted trials of the spare stage (record P2 to P5). Rows C1 and C2 give the
flow's own final report; C1 ran from an uncommitted trial of the tree stage
(record C1 and C2). Rows A1 give the flow's own reports of the compact
derivative's trial, and S14 and S15 are its sign-off runs (record A1 and
S14). R7 stopped in its own checks (record R7 and R8); its row gives the
frozen design's sign-off.

Records
=======

- `P1 <p1-placement.rst>`_: first placement of the full RTL.
- `S1 <s1-signoff.rst>`_: first whole sign-off run on the routed GDS
  (pictures: final-s1.png, clock-s1.png).
- `S2 <s2-signoff.rst>`_: whole sign-off run with the balanced clock tree
  (pictures: final-s2.png, clock-s2.png).
- `D1 <d1-eco-dryrun.rst>`_: ECO dry run of the kit update on the S2 layout.
- `S3 <s3-signoff.rst>`_: ``make signoff`` from a clean checkout, SIGNOFF PASS.
- `D2 <d2-extraction.rst>`_: why the router's extraction and sign-off's
  disagreed on slew, and the dry run on sign-off's extraction.
- `E1 and E2 <e1-eco.rst>`_: the ECO of the kit update on the S3 layout
  (7 changes) and on the S4 layout (none).
- `S4 <s4-signoff.rst>`_: whole sign-off run after the closing changes, with
  the shorter clock tree (pictures: final-s4.png, clock-s4.png); S5 is the
  whole run of the ECO configuration on its ECO, SIGNOFF PASS
  (`S5 <s5-eco-signoff.rst>`_).
- `R1 <r1-release.rst>`_: release 1.0, ``make signoff`` with ``--release`` from
  a clean checkout, SIGNOFF PASS for both configurations.
- `P2 to P5 <p2-spares.rst>`_: the spare cells at placement and route, what
  they cost against R1, and the scan enable tree and clock pad fixes that
  followed (picture: spares-s6.png).
- `S6 and S7 <s6-signoff.rst>`_: whole sign-off runs of the release 1.1
  frozen design and its ECO, SIGNOFF PASS (pictures: final-s6.png,
  clock-s6.png).
- `E3 <e3-planted.rst>`_: the ECO's wires of unchanged nets, and the
  banned-cell swap on a copy with one cell of each banned family planted.
- `R2 <r2-release.rst>`_: release 1.1, ``make signoff`` with ``--release``
  from a clean checkout, SIGNOFF PASS for both configurations.

- `F1 and F2 <f1-fix.rst>`_: revision 2 on spare cells, the routing of the
  changed nets with every other net held, and the repeaters that F1 showed
  were needed (picture: fix-f2.png).
- `S8 <s8-fix-signoff.rst>`_: whole sign-off of revision 2's fix; 30 checks
  passed, and ``record`` wanted the fix's first row of figures.
- `R3 and R4 <r4-release.rst>`_: release 1.2, ``make signoff`` with
  ``--release`` from a clean checkout. R3 failed only the fix's ``record``
  check on four missing figures; R4 gave SIGNOFF PASS for all three
  configurations.
- `C1 and C2 <c1-clock.rst>`_: clock power of the frozen design, the trials
  at the tree stage and the two routed trees, with sign-off's power check on
  each (picture: clock-s6-s9.png, release 1.2's tree above the new one).
- `S9 to S11 <s9-signoff.rst>`_: whole sign-off of release 1.3's frozen
  design, kit update and revision 2 on the new clock tree, SIGNOFF PASS for
  the three (pictures: final-s9.png, clock-s9.png).
- `R5 <r5-release.rst>`_: release 1.3, ``make signoff`` with ``--release``
  from a clean checkout, SIGNOFF PASS for all three configurations.
- `G1 <g1-trial.rst>`_: revision 2's RTL at 10 ns on the updated kit, routed;
  no endpoint fails, and the endpoints by unit.
- `G2 to G6, S12 and S13 <g2-grade.rst>`_: the 100 MHz grade, its release
  registers, their placement by region, the SRAM capture registers at their
  pins (S12 failed the clock power goal with both ports at 24.23 mW), and the
  grade's sign-off (picture: final-g6.png).
- `R6 <r6-release.rst>`_: release 1.4, ``make signoff`` with ``--release``
  from a clean checkout, SIGNOFF PASS for all four configurations.
- `A1 and S14 <a1-compact.rst>`_: the compact derivative's first macro plan
  at global route, routed and signed off, and its recorded sign-off S15
  (pictures: final-a1.png, place-a1.png).
- `R7 and R8 <r7-release.rst>`_: release 1.5, ``make signoff`` with
  ``--release`` from a clean checkout: R7's five sign-offs passed and its own
  checks ran out of disk; R8 repeated it and passed for all five
  configurations.
- `N1 <n1-rebuild.rst>`_: the released configurations rebuilt byte for byte
  after the derivative's changes to shared files, and the metal density of
  their layouts.
- `T1 to T4 <t1-timing-sim.rst>`_: the timing simulation of the five final
  netlists at ss and ff with their SDF: the testbench's first draft (data
  judged with valid low at a core reset), the harness with 70 port wire rows
  unapplied at ff, all ten runs passing with the self-test, and a probe of
  design review D4. Rows T1 to T4 judge no layout, so their columns are
  empty; T1, T2 and T4 ran from uncommitted drafts.
- `R9 <r9-release.rst>`_: release 1.6, ``make signoff`` with ``--release``
  from a clean checkout, with the ten timing simulations and their
  self-test: SIGNOFF PASS for all five configurations, the layouts of R8
  byte for byte.
- `V1 to V3, G7, A2 and S16 to S18 <v1-revision3.rst>`_: revision 3 as a
  metal-only fix on revision 2 (V1 lost the reset net's met4, V2 opened it,
  V3 passes), the grade and the derivative laid out again from revision 3,
  and the three sign-offs, SIGNOFF PASS for each (picture: fix-v3.png).
- `F3 <f3-crossing-proof.rst>`_: the proof of the register crossing across
  both resets, passing on revision 3 and failing with design review D4's
  case on revision 2.
- `R10 <r10-release.rst>`_: release 1.7, ``make signoff`` with ``--release``
  from a clean checkout: SIGNOFF PASS for all six configurations, with the
  twelve timing simulations, the frozen design, the ECO and revision 2 byte
  for byte as in R9.
- `T5 <t5-d4-timing.rst>`_: design review D4 on revision 2's final netlist at
  ss and ff (mixed reads and setup violations at ``csr_rdata``), and revision
  3's three netlists passing the same test.
- `D3 <d3-document-figures.rst>`_: the documents' figures checked on revision
  3's RTL: register latency by clock ratio, bins 1,136 cycles apart, and the
  load slot's closing, 9 to 14 cycles, with the model's check of it. Row D3
  judges no layout.

- `V4, G8, A3 and S19 to S21 <v4-revision4.rst>`_: revision 4 as a
  metal-only fix on revision 3, the grade and the derivative laid out again
  from revision 4 (the derivative's first layout took a banned ``clkinv_1``
  as an antenna load gate, and it now repairs with diodes alone), and the
  three sign-offs, SIGNOFF PASS for each (picture: fix-v4.png).

- `R11 <r11-release.rst>`_: release 1.8, ``make signoff`` with ``--release``
  from a clean checkout: SIGNOFF PASS for all six configurations, with the
  twelve timing simulations, the frozen design, the ECO, revision 2 and
  revision 3 byte for byte as in R10, and revision 4, the grade and the
  derivative as in V4, G8 and A3.

- `D4 <d4-document-corrections.rst>`_: the way round of erratum L1 after a
  register reset in mid-bin, simulated on revisions 1 to 4, and the bin
  intervals at a frame's ends, read bin by bin. Row D4 judges no layout.

runs/signoff.csv holds the main figures of runs S9 (``dpe``), S10
(``dpe_eco``), S11 (``dpe_fix``), S16 (``dpe_rev3``), S19 (``dpe_rev4``), S20
(``dpe_100``) and S21 (``dpe_compact``), written by the sign-off command's
``--record`` option.
