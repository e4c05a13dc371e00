=============
Design review
=============

The plan was reviewed twice before design work, by reviewers who had no part
in it and worked concrete cases through it, and each later change of the
architecture was reviewed the same way. Each finding below was shown by a
failing case. The fix is in the specification, and the last column names the
test or run that covers it. Bench runs are the ``+test`` runs of the top-level
testbench, and cases are the directed vectors in tests/cases.

First review
============

====  ====================================  ========  ======================================  ===============================
id    failing case                          severity  fix                                     covered by
====  ====================================  ========  ======================================  ===============================
R1    exponent 12 with mantissa +40 wraps   serious   legal exponents 0 to 9; 10 to 15        cases ``weak``,
      to -32,768 in 16 bits                           clamp to 16 bits and set ``INPUT_SAT``  ``full_scale_e9``, ``exp_over``
R2    a full-scale DC bin needs an output   serious   output scaled by 1/4 with exponents 0   cases ``full_scale_e9``,
      exponent above 15; 32,767 rounds to             to 15 (see S5); the recompressor takes  ``rounding_carry``,
      a mantissa of 64                                the smallest exponent after rounding    ``clipped_tone``
R3    a core reset in mid-bin mixes two     serious   bin and frame markers on every stream;  bench run ``core_reset``
      range bins for the rest of the                  the reader resynchronizes (see S2)
      frame
R4    banned cells beyond the ECO's 5%      serious   clock buffers and inverters kept out    banned-cell count in every
      change budget                                   of synthesis; the tree uses drive 4     placed run (runs/); the
                                                      and larger                              ECO dry run of the first
                                                                                              full pass
R5    the capacitance update slows short    serious   0.3 ns setup margin on every path,      the ECO dry run on the
      logic paths more than long nets                 10% slew and capacitance margins,       scaled extraction, in the
                                                      insertion target 3.35 ns                first full pass
R6    position 1 holds frequency 64         minor     unload in bit-reversed order            case ``tone_f1``
R7    SRAM pin sides make bank nets about   minor     port 1 address registers at the bank's  placed timing report
      2 mm long                                       outer corner; registers at both ends
R8    three-engine bin time given as 868    minor     corrected to 860; two engines kept      specification, Throughput
R9    +1.0 written as 0x8000 reads as -1.0  minor     Q1.15 with +1.0 as 0x7FFF               standard table of every case
R10   a table write at a frame start half   minor     ``cube_rd_ready`` low until             bench run ``csr``
      changes the window of bin 0                     ``TABLES_READY``, and during a write
R11   a four-channel sum needs 18 bits      minor     CFAR field as mantissa and exponent     case ``cfar_full``
R12   a core reset inside an SRAM's setup   minor     no reset on macro pin registers; chip   bench run ``table_reset``
      window writes an unknown word                   selects off before other logic resets
                                                      (see S3)
R13   core and register copies of           minor     configuration is one synchronized bit;  bench runs ``core_reset``,
      configuration differ after a reset              no core copy                            ``reg_reset``
      of one domain
R14   chain 8 has no shift clock            minor     chain 8 shifts on ``reg_clk``           scan shift simulation, first
                                                                                              full pass
R15   gathers blocked by transform writes   minor     per-bank queues on port 0               bench runs ``stalls``,
                                                                                              ``workload`` (bin_cycles)
R16   one DIF pass grows by 2 sqrt(2)       minor     pre-shift keeps inputs below 2^13       case ``growth``
====  ====================================  ========  ======================================  ===============================

Second review
=============

====  ===================================  ========  ======================================  ==============================
id    failing case                         severity  fix                                     covered by
====  ===================================  ========  ======================================  ==============================
S1    a table write during a bin waits     serious   a table write finds the core idle or    bench run ``csr``
      for idle while ``cube_rd_ready`` is            is dropped with ``TABLE_DROP``; input
      held low: both ports hang                      is held for two cycles only
S2    after a core reset the reader        serious   the reader waits for a frame start, so  bench run ``core_reset``
      resumes at a later bin start, so               both outputs restart with one
      later bins land at the wrong range
S3    asynchronous reset assertion moves   serious   core reset sampled on both edges;       bench run ``table_reset``;
      chip selects inside the SRAM setup             SRAMs deselected first, other logic     reset paths timed as data
      window and corrupts a table word               reset two cycles later
S4    a register reset during a command    serious   no multi-bit configuration crosses;     bench run ``reset_min``
      capture mixes old and reset bits               crossing registers have no reset and
                                                     hold until the acknowledge falls
S5    a fixed 1/128 scale rounds weak      serious   spectra scaled by 1/4, exponents 0 to   cases ``weak``,
      targets to 0 and clips a legal                 15; CFAR fields as mantissa and         ``clipped_tone``
      clipped tone                                   exponent
====  ===================================  ========  ======================================  ==============================

Spare-cell review
=================

The spare-cell plan (specification, section Spare cells) was reviewed before
the flow was changed, by a reviewer who had no part in it and worked cases on
the kit's views and on the layout of release 1.0.

====  ===================================  ========  ======================================  ==============================
id    failing case                         severity  fix                                     covered by
====  ===================================  ========  ======================================  ==============================
T1    a spare register with every pin on   serious   sign-off's constraint check passes      run S6 (constrained); the
      the tie net is an unclocked                    with the clocks tied off; the flow's    flow's constraint check in
      register for check_setup                       own check accepts exactly the spare     ``make ci-flow``; run P3
                                                     clock pins; spare registers on
                                                     the clock were tried and dropped (P3)
T2    "a leaf lies near every module" is   serious   plan corrected; the hand-off list       hand-off lists of runs S6 and
      false: 43 module centres lie over              gives each module's nearest leaf of     S7
      150 um from any core_clk leaf                  the free core_clk branch and of
      (worst 507 um), and for 135 the                reg_clk, with its distance
      nearest leaf is behind a unit's
      clock gate
T3    51 modules in row ends and gaps      minor     kept, since port 0 fixes land in the    spacing figure of the floorplan
      serve 1.6% of the cells; the plan              gaps; the reg_clk domain is placed in   check (``make ci-flow``)
      put the reg_clk domain in the row              the spine's east end, which the spine
      east ends                                      east modules cover
T4    detour delays given as 0.3 ns are    minor     Liberty figures by cell in the plan;    the floorplan check holds the
      0.7 ns on nor2, a21oi and o21ai;               ``sdfrtp_2`` in place of ``sdfrtp_1``   module mix (``make ci-flow``)
      the register had drive 1
T5    constant spare outputs fail the      minor     no entry needed: sign-off's structure   run S6 (structure)
      structure check unless listed                  check passes on the spares unlisted
T6    no spare clock gate; a leaf split    minor     no gate added (an enable fix changes    the plan
      with clkbuf_4 delays its sinks by              an existing gate's enable); a split
      0.3 to 0.5 ns, beyond the port                 leaf must not feed a port register
      registers' skew rule                           unless rebalanced
T7    spares in the ECO's change base add  minor     the change count also gives the share   ECO change counts, runs S7
      92 changes to the allowance                    without the spares, held within 5%      and E3
====  ===================================  ========  ======================================  ==============================

Revision 2 review
=================

The plan of revision 2 (specification, section Revision 2, with the interface
description's rule for ``INPUT_HELD``) was reviewed by a reviewer who had no
part in it, with the requirements, the interface and that section. The
reviewer proved the changed netlist logic against the patched RTL (each proof
also run once with a wrong expectation, which failed), worked the rule cycle
by cycle with a monitor on the bench's traffic, and read the trial layout of
run F2.

====  ===================================  ========  ======================================  ==============================
id    failing case                         severity  fix                                     covered by
====  ===================================  ========  ======================================  ==============================
V1    the fix's scan chain table gave      serious   the stage keeps the start's positions   own scan shift check of run S8
      each lockup latch a position of                and moves only the later positions of   (960 to 961 stages), and its
      its own: chains read 962 to 964                the spliced chain up by one             self-test
      stages, and the scan shift check
      failed on 7 of 9 chains
V2    no bench or model for revision 2:    serious   bench and model patches in              bench runs of run S8 and of CI
      10 of 11 bench runs fail on the                eco/revision2/; the frozen bench's      (``make fix-bench``)
      new ID and on ``STATUS`` = 0x21                runs pass with only the two registers'
      after a back-to-back source, and               expectations changed
      power and IR fail with them
V3    "set when four bins are in and the   minor     the interface gives the lag: the slot   the patched bench's port-level
      newest is fully taken" is false                closes 9 to 12 cycles after the last    bounds (run S8)
      for 9 to 12 cycles: in the                     word, later while the load queues are
      workload 2,991 of 19,160 such                  full, and leaves the cycles between
      edges had the bit clear                        undecided at the ports; "either output
                                                     stream" for "both"
V4    the plan counted 7 nets losing a     minor     corrected to 9 and 11                   the fix's net table
      pin and 13 gaining one; the net                                                        (``1_fix_nets.tsv``, run F2)
      table has 9 and 11
V5    "a net that gains a pin keeps its    minor     the plan states that the router may     run F2 (net8162: 69 of 112
      wires": net8162 kept 43 of 112                 rework part of such a net; timing is    statements new); S8 timing
      route statements and lost its                  on the new extraction
      met3
V6    the plan's clock leaf "clocks        minor     corrected: bits 1 and 4 and the         the plan
      sticky bits 1 to 4": bits 2 and 3              crossing's state; the register's clock
      are on core_clk_leaf_801                       arrives within 30 ps of the mean
V7    the inverted ID read net drives      minor     corrected                               the plan
      seven bits, not eight
V8    the timing table put the scan        minor     table corrected, and the port's worst   run F2 timing; run S8 slack
      link's 0.289 ns against the                    path into the reader (1.995 ns, 38 ps
      register's own next state (0.378)              worse than S7) added
      and gave no figure for the port's
      worst path
V9    the two "load slot not open" nets    minor     the stage proves their OR equal to the  ``eco/revision2/check_slot.py``
      are taken by generated names with              load slot state over all 2^14 slot      in ``make fix``, with its
      only a cell-type check                         states and pointers before it edits,    self-test (each net alone is
                                                     and stops otherwise                     refused)
====  ===================================  ========  ======================================  ==============================

The reviewer found sound the netlist logic of both registers, the set term's
independence of ``TABLES_READY``, the table-write hold and ``cube_rd_ready``,
the register's branch, reset (recovery slack 8.25 ns) and scan enable, the
unchanged met4, via4, met5 and via3, and the added wire figures. DRC, LVS,
power, IR, the typical corner, mutants and coverage were not part of the
review; run S8 covers them.

Clock tree review
=================

The clock tree plan of release 1.3 (specification, section Clock tree) was
reviewed by a reviewer who had no part in it, with the requirements, the
specification's Clocks and resets, Test and Floorplan sections and the plan.
The reviewer timed the routed trial layout of run C2 against release 1.2's at
every corner with sign-off's parasitics, worked the gates' enable paths, the
latest and earliest sinks, the lockup latches and hold at ff, and joined a
spare register to its nearest free leaf by script.

====  ===================================  ========  ======================================  ==============================
id    failing case                         severity  fix                                     covered by
====  ===================================  ========  ======================================  ==============================
K1    a fix that hangs a spare register    serious   the leaf of the free sink nearest each  the tree stage's log (137
      on its nearest free leaf breaks                spare register within 250 um keeps      registers within reach); the
      the 150 ps typical clock pin slew              room for the register and its wire      own clock check and sign-off's
      for about 56 modules (module 57:               within 115 fF on a clkbuf_16            clocks check of run S9
      108 ps, then 151 ps at 144.5 um);
      71 modules' nearest leaf was a
      clkbuf_8
K2    arrivals spread over 0.513 ns        minor     the plan gives the routed spread and    own clock check of runs C2 and
      routed, not the plan's 0.4 ns; the             the routed latest sink                  S9
      latest sink is
      ``banks[0].gather_queue[25]``
K3    the by-part table's last row         minor     corrected                               the plan
      counts 56 cells for 87
K4    the plan counts 7,791 sinks where    minor     corrected to 7,800                      sign-off's clocks check
      its table and sign-off give 7,800
K5    banks said to need three or four     minor     corrected from the tree stage's log     the tree stage's log
      halvings; the log gives 0 to 2
K6    half of the SRAM clock pins sit      minor     the plan says so; their own leaf        the tree stage
      alone on a leaf outside their                  costs about 0.013 mW each
      branch's box, not in a cluster
K7    the power estimate reads 18.28 mW    minor     the estimate sets the tree's route      the estimate on release 1.2's
      from the DEF for 17.64 from the                layers, and reads the same from both    DEF (38.30 mW, run R4's layout)
      database
====  ===================================  ========  ======================================  ==============================

The reviewer found sound the budget table's arithmetic and the routed
insertion (3.105 ns midway, 3.260 ns late), the gates' place (each enable path
starts where release 1.2's did, and the worst gating setup slack is 2.500 ns
at ss), the lockup latches (worst shift hold 0.175 ns at ff), hold at ff
(0.072 ns, 62 hold buffers for 45), the clock pin and tree slews at every
corner, parity, port skew (0.242 ns), the banned cells and the kit update's dry
run, and the spare modules' nearest-leaf distances. The rest of sign-off, the
kit update's ECO and revision 2 on the new base were not part of the review;
runs S9 to S11 cover them.

100 MHz grade review
====================

The plan of the 100 MHz grade (specification, section 100 MHz grade) was
reviewed by a reviewer who had no part in it, with the requirements, the
specification, the interface description and the grade's RTL patch. The
reviewer timed the routed layout of run G2 with sign-off's parasitics, ran
the grade's RTL in lockstep with revision 2's over three seeds with long
stalls on each output stream and 40 core resets at random phases (8 of them
in ``test_mode``), traced the nine scan chains through the final netlist, and
worked the exponent loop, the SRAM paths and the port paths stage by stage.

====  ===================================  ========  ======================================  ==============================
id    failing case                         severity  fix                                     covered by
====  ===================================  ========  ======================================  ==============================
H1    the twelve release copies sit at     minor     after global placement each copy and    the placement log (each copy's
      the die centre (x 1,423 to 1,784               its multiplexer stand at the centre of  place and its registers); run
      um), 8 of 12 outside their region;             the registers its net reaches           S13's recovery and removal
      the unload copy lies 827 um from
      its registers' centre, and the
      release nets still carry 74 repair
      buffers
H2    the RTL change after freeze rests    minor     the plan gives the measurement: one     runs G1 and S13
      on no failing report: the trial's              register through 91 buffers and 15.7
      release recovery was 1.68 ns at                mm of wire, recovery 2.011 ns at sign-
      global route                                   off, against 4.931 ns with the
                                                     copies in their regions
H3    SRAM capture registers are not at    minor     after global placement each port 1      run G6 (within 16 um); sram-
      the macro pins: bank 4's port 1                capture register and its multiplexer    slack on run S13
      registers lie up to 832 um away,               stand at the pin that they take; port
      1.49 ns of the 5.0 ns half period              0's stay within 174 um, since moving
      on wire and buffers                            them too cost 0.9 mW of clock power
                                                     and broke the 24.0 mW goal (run G5)
H4    the port text calls each port path   minor     corrected; the cube stream's binding    run S13 timing
      one register, its wire and the port            paths are named with their slack
      buffer, but ``cube_rd_valid``
      passes 11 cells into
      ``u_reader.chirp[6]``, the block's
      worst path (0.858 ns in G2)
H5    the plan quoted 1,140 cycles a bin   minor     corrected: once the four slots are      the bench's workload figures,
      by formula and a frame of 291,740              full, bins 1,136 cycles apart (the      runs D3 and D4 for the
      cycles; the bench's mean interval              last pass's pipeline overlaps the next  intervals
      (``bin_cycles``) is 1,135 and its              bin), the first bins and the frame's
      frame 291,741                                  last sooner, and 291,741 a frame
H6    the clock power goal gave its 5% to  minor     the goal's reason restated; the         sign-off power of runs G1 and
      the 11 added registers, but the                interface and integration notes name    S13
      trial without them drew 23.38 mW;              the grade and its hand-off set
      the interface still gave only 80
      MHz and the integration notes three
      sets
====  ===================================  ========  ======================================  ==============================

The reviewer found sound the cycles of a bin and a frame at 10 ns, the
exponent loop (worst stage 1.065 ns, the engine's shift into its pre-shift
and add), stalls on each output stream and core resets in every phase (no
output or reset mismatch against revision 2, and every region entering and
leaving reset on the fourth edge), ``test_mode`` resets, scan through the new
registers (chains 3 and 4, shift hold at least 0.192 ns at ff), hold at ff
(0.075 ns), the SRAM read, address, data, write-enable and select paths
(2.210 ns and more, estimates), the port paths and port skew (0.18 ns), the
clock tree's insertion (3.256 ns midway, 3.418 ns late) and skew, clock power
(23.355 mW), the cell area at the floorplan, and the unchanged macro sites
and pins. The SRAMs' real access time, gate-level simulation with delays,
synchronizer MTBF at 10 ns, test coverage of the release multiplexers and
crosstalk were not checked.

Compact derivative review
=========================

The plan of the compact derivative (specification, section Compact
derivative) was reviewed by a reviewer who had no part in it, with the
requirements, the specification, the derivative's settings, the floorplan,
power grid, spare and clock tree scripts and the SRAM's LEF. The reviewer
checked the macro plan against the slot and the SRAM's pin faces, counted the
nets across every channel of the routed trial (run A1), timed it with the
flow's extraction and with sign-off's (run S14), and ran the own clock check
on it.

====  ===================================  ========  ======================================  ==============================
id    failing case                         severity  fix                                     covered by
====  ===================================  ========  ======================================  ==============================
K1    the floorplan check fails on the     serious   the limit is 65%, derived in the plan:  ``make compact-ci-flow`` (the
      trial's stitched layout: placed                the logic grows 1.29 times from         floorplan check and its self-
      utilization 62.6% over the                     synthesis to the stitched placement,    test)
      settings' 62%, so ``make ci``                  spares and taps come on top, and 63.5%
      fails; at the 368,000 um2 budget               follows at the budget
      it would be 63.5%
K2    the spare table counts 7 gaps and    minor     corrected: 6 gaps with 18 modules, and  the spare stage's log and the
      21 modules (157 in all, not 154),              ``D`` of 147 and 97 um, 3 um short of   floorplan check's count
      and gives ``D`` as 150 and 100 um              the rule
      where the grid uses 147 and 97
K3    the west side channels have 29.9     minor     corrected in the channel table          the floorplan check
      um of core, not 30.4
K4    the check measures the side          minor     channels are measured from the core's   the floorplan check's self-
      channel from the die edge: bank 0              edges, as the floorplan lays them out,  test (bank 0 with 25 um of core
      at 30 um from it leaves 19.9 um of             and a self-test case puts bank 0 25 um  at its side)
      core, too narrow for a spare                   from the core edge
      module, and passes
K5    the plan says the side channels      minor     the plan gives the measured load of     run A1's routed layout
      carry no wire and bounds a gap by              each channel (81 nets at most, in the
      its two neighbours, but 16 nets                gap between the table and bank 2,
      cross the north-east side channel              against about 110 tracks)
      and the gap between the table and
      bank 2 carries the read data of
      banks 0, 1 and 2 (81 nets)
K6    the die area is 3,598,037 um2, not   minor     corrected                               sign-off's die_area_um2 goal
      3,598,021
K7    the li1 estimate (0.535 clear) is    minor     the plan quotes the measurement of run  sign-off's drc check with
      below the measured 0.570, so the               S14 beside the estimate                 density
      assumed shares do not hold exactly
====  ===================================  ========  ======================================  ==============================

The reviewer found sound the outline (2,683.18 by 1,340.96 um, aspect 2.001,
inside the locked die area), the macro sites on the 6.9 um grid, the gaps of
50.6 to 51.1 um and the 396 um spine, the floorplan script's unchanged plans
for the released configurations, the SRAM's 74 and 34 pins on its port 0 and
port 1 faces, three met4 straps in every gap and two in each side channel,
routing with no violation and nothing above met4, the pins on each edge
(132 west, 105 east, 38 south at the centre), the SRAM read (port 1 at
4.575 ns, port 0 at 2.940 ns), address, data and select paths (8.238 ns and
more, estimates), the port paths (cube 1.862 ns, CFAR 2.727 ns in the flow's
extraction), the exponent loop's stages (7.365 ns and more) and the gather
(3.10 ns), the clock tree (3.212 ns midway and 3.373 ns late, skew 0.570 ns,
clock slew 0.268 ns at ss), clock and total power (17.88 and 117.77 mW, 1.6
mW under the goal), the IR drop (0.033%), the spares' reach (140.9 um, 95.9
um in the dense spine) and the port 1 capture registers within 23 um of
their pins. 121 of the 154 spare registers lie within 250 um of a free sink
and get room on its leaf, which is release 1.3's rule (137 of 190 there);
the furthest, module 33 in the south-east corner, is 770 um from a free leaf.
The kit-update check, the scan shift, the four-state check, the early
sign-off and the hand-off views were not run by the reviewer, and the layout
was not tried at the 368,000 um2 budget.

Timing simulation review
========================

The plan of the timing simulation (doc/verification.rst, section Timing
simulation) was reviewed before the testbench was written, by a reviewer who
had no part in it, with the requirements, the specification, the interface
description, the constraints and the plan. The reviewer timed the cases
below on the final databases with the timer, with derates at 1.0 so that
the figures match the SDF, and read the cell and SRAM models. Where a
finding rested on timing that the simulation then showed to be otherwise,
the row says so.

====  ===================================  ========  ======================================  ==============================
id    failing case                         severity  fix                                     covered by
====  ===================================  ========  ======================================  ==============================
D1    the hold self-test cannot fail: the  serious   the self-test takes the worst hold      ``make timing-sim-self-test``
      worst ff hold path                             path between two ``core_clk``           (934 hold violations at that
      (``csr_wdata[4]`` into                         registers, a scan link of +0.092 ns     register)
      ``u_csr.cross_wdata[4]``) ends at a            that the scan test shifts through in
      register whose clock gate pulses               every cycle, and raises the hold
      only while the master holds                    limits at its end by its slack plus
      ``csr_wdata``, and its path delay              0.3 ns
      (0.10 to 0.15 ns) is too short to
      push past the hold window when set
      to 0
D2    a core reset's assertion reaches     serious   none needed: the skid buffers flush     resets test, which asserts the
      ``u_unload.u_cube_skid.out_valid``   (not      their valids on the SRAM deselect one   core reset once with both
      through 14 reset buffers, so         borne     edge before the logic reset, so         streams offering a word; all
      ``cube_wr_valid`` would fall 0.26    out)      ``cube_wr_valid`` fell 5.04 ns after    ten runs (runs T3 and R9)
      ns (dpe) to 0.98 ns (dpe_100)                  its edge at the port (dpe, ss), 4.58
      inside its output window at ss;                ns before the next window opened; the
      static timing leaves reset-to-Q                clear reaches only the data, while
      arcs out                                       valid is low, and data count in their
                                                     window only with valid high
D3    the same assertion changes the D     serious   a violation at a register without a     the timing simulation's
      input of 34 registers without a      (seen on  reset, from the fall of ``core_rst_n``  self-test (set-apart rule);
      reset (``u_reader.s1_i``, ``s1_q``,  dpe_100)  until the core domain has left reset,   dpe_100 at ss in run G8: 12
      gather and engine sums) and of four            is counted apart and does not fail the  setup violations at
      clock gates between 12.97 and 16.52            run, because the four-state check       ``u_fft.u_seq.pipe_info``
      ns after the reset edge, across                shows that no value such a register     during two core resets, none
      their capture at 15.22 ns, which               holds at the release reaches a control  elsewhere
      would fail a good design                       output; a violation at a clock gate or
                                                     at a register with a reset, or outside
                                                     that window, fails it
D4    a minimum core reset that cuts a     serious   revision 3 (specification, section      closed for revision 3: proof F3
      ``STATUS`` acknowledge short while             Revision 3): ``cross_ack`` and the      (fails on revision 2 with this
      a ``reg_clk`` edge catches the                 request synchronizer leave the core     case), the timing simulation's
      acknowledge lets                               reset, so the acknowledge and           crossing test on dpe_rev3,
      ``u_csr.csr_rdata`` sample                     ``cross_rdata`` hold until the request  dpe_100 and dpe_compact (0
      ``cross_rdata`` as the repeated                falls; revisions 1 and 2 keep it as an  mixed reads); on revision 2's
      access reloads it (a ``reg_clk``               erratum                                 netlist that test shows mixed
      edge 2.37 to 2.78 ns after the core                                                    reads and ``csr_rdata`` setup
      edge that drops the reset), outside                                                    violations at ss and ff (run
      the exception list                                                                     T5)
D5    the resets test runs before any      minor     every test starts with the tables       resets test: a whole bin
      table write, so ``cube_rd_ready``              loaded and ``TABLES_READY`` set, set    checked after each reset
      stays low and the test checks no               again after each register reset
      words
D6    a 0.1 ns phase sweep is coarser      minor     ``reg_clk`` at 50.01 ns, in 0.01 ns     registers test
      than the crossing registers'                   steps
      windows (0.021 ns at ff)
D7    in shift mode the resets reach all   minor     the scan test holds both resets         scan test
      562 reset pins directly, so the                inactive and changes mode with both
      shift constraints' reason for their            clocks stopped; release 1.7 states
      exceptions (released through the               the reason as it holds in test mode,
      synchronizers) does not hold                   and the layouts came out
                                                     byte-identical
D8    ``csr_ack`` drops at any phase when  minor     the register port's outputs are not     resets test
      ``reg_rst_n`` falls, inside its                judged from the fall of ``reg_rst_n``
      window for 40% of phases, and the              until its release; no violation at the
      crossing gate's enable can change              crossing gate was seen
      then
====  ===================================  ========  ======================================  ==============================

The reviewer found sound the handshake's data registers (the 41 that take
``cross_*`` into ``core_clk`` load only while ``capture`` is 1, one
``reg_clk`` cycle before the request rises), the SRAM read (capture
registers clocked -0.095 to +0.321 ns from their macro at ss, at least
0.68 ns inside the model's 1 ns output hold), the exponent loop (4.72 ns of
slack at ss on every stage, no exception on it), the core reset's release at
all 562 reset pins (1.95 to 7.22 ns after their clock at ss, 0.68 to 2.51
ns at ff, against removal limits of 0.617 and 0.185 ns), the release of
``reg_rst_n`` at a port edge (0.92 ns before the second stage's clock at ss
on the frozen layout), scan shift at ff through the lockup latches (0.212 ns
of hold and more), the annotation counts (41,891 cell entries, 7,378
repeated select rows with equal values, 791 empty reset-rise values) and the
first bad-input run (cube-port paths miss setup by about 0.4 ns at 9 ns).

Revision 3 review
=================

The plan of revision 3 (specification, section Revision 3, with the interface
description's sections Register port, Requests that meet and Resets) was
reviewed by a reviewer who had no part in it. The reviewer ran the patched RTL
of revisions 2 and 3 with a minimum core reset asserted in each ``core_clk``
cycle from before the request's rise to after the acknowledge's fall, for
reads and writes of ``STATUS`` and of a table word, at four ``reg_clk``
phases. The same runs were repeated with both resets at their minimum lengths
and with the register reset alone. The reviewer also derived the next state of
``cross_ack`` from the final netlist, compared the masks and the frozen layers
of revisions 2 and 3, ran the four-state check with the latest reset order
that the interface allows, and timed the core reset's arrival on the final
databases with the reset-to-output arcs enabled and derates at 1.0.

====  ===================================  ========  ======================================  ==============================
id    failing case                         severity  fix                                     covered by
====  ===================================  ========  ======================================  ==============================
E1    the fix removes the met4 wiring of   serious   the fix stage cuts back only the        ``make rev3-masks``: via3 and
      the core reset net. ``net5291``                wiring that serves the lost pins        met4 unchanged, and sign-off's
      loses three pins, so the fix stage             (eco/trim.py) and holds the rest of     frozen check of dpe_rev3 (run
      routes it again whole on met1 to               the net; a net that the cut splits is   V3)
      met3, and its 8 met4 wires (122 um)            joined again by the router below met4
      and 11 via3 are gone. Sign-off's
      frozen check fails on via3 and met4
      at (2223.64, 729.30), and the mask
      comparison fails on the same layers
E2    a table write whose ``csr_req``      minor     both say that such a write finds the    not covered: the bench's sweeps
      rises in the last ``core_clk``                 core idle while ``TABLES_READY`` is 0,  of a table write with a bin
      cycle of a minimum core reset, with            and is dropped if a word is taken       started do not offer a first
      ``TABLES_READY`` set and a frame's             before its check                        word after the reset, and the
      first word waiting, is captured 6                                                      timing simulation's
                                                                                             ``table_meet`` has no reset
      or 7 edges after the release. The
      reader takes the word first, and
      the write is dropped with
      ``TABLE_DROP`` (3 of 21 reset
      offsets at each of four phases,
      revisions 2 and 3). The interface
      and the specification say that it
      finds the core idle
E3    the shift constraints give the       minor     the reasons say so. A change of that    the crossing paths of dpe_rev3
      handshake as the reason of their               text reruns repair, global route and    in shift mode; the stage
      four crossing exceptions, but in               the final stage of every layout, which  hashes of dpe, dpe_eco and
      shift mode every register takes its            gave the same databases byte for byte   dpe_fix
      scan input. The 76 paths that they             after this plan's change of the reset
      cover (43 into ``core_clk``, 33                reasons
      into ``reg_clk``) end at functional
      D pins that no shift edge takes
E4    with an access in progress, the      none      none needed. At ss the change reaches   the timing simulations'
      core reset's arrival raises the      (not      the gate 0.75 ns before its setup       crossing test, which asserts
      enable of ``u_register_gate``        borne     limit in dpe_rev3 (1.06 ns in dpe_100,  the reset in every cycle of a
      (``capture``), and it now also       out)      3.41 ns in dpe_compact) and the D       ``STATUS`` read: a violation
      changes the D input of                         input of ``cross_ack`` 3.8 ns before    at the gate or at
      ``cross_ack``, which has no reset.             the next edge. Every register behind    ``cross_ack`` fails the run
      Static timing leaves these                     the gate then has D equal to Q, so      (dpe_rev3, dpe_100 and
      reset-to-output paths out, and D3              even a cut clock pulse changes nothing  dpe_compact: no violation
      put such arrivals at 12.97 to 16.52                                                    outside the first stages, run
      ns after the reset edge                                                                T5)
====  ===================================  ========  ======================================  ==============================


The reviewer found sound the outcomes of the patched RTL in all 2,460 runs of
revision 3. Each launch got one acknowledge of the core and one ``csr_ack``, a
``STATUS`` read returned 0x0000000A when the logic reset came at or after the
acknowledge and 0x00000001 otherwise, and every access completed at most 9
``reg_clk`` cycles after the later of its start and the core's release.
Revision 2 acknowledged twice in 32 of its 820 runs with the core reset alone.
The netlist's next state of ``cross_ack`` equals revision 3's for all 512
values of its nine inputs, the unused state codes included, so the fix does
not rest on the states that the equivalence check reaches. The ``mux2_2`` and
the tie cell of module 140 are the nearest free ones (79 and 45 um away). The
new nets carry 105 um (next state) and 79 um (tie) of wire, and revision 2's
next state gains 89 um. Hold into ``cross_ack`` at ff is 0.518 ns, setup at ss
is 5.595 ns, and the block's worst slacks stay at 1.599 and 0.081 ns. ``ID``
bit 0 is back on ``_22810_`` as in revision 1, and the final netlist reads
0x44504503. Sign-off's structure, crossing and equivalence checks pass on
dpe_rev3. The four-state check is clean on the RTL and on the final netlist
with the core reset alone and the register reset falling as it rises, both at
their minimum lengths. With the register reset six edges later, both revisions
leave the table's select unknown twice, so the order rule is not new. The scan
chains are revision 2's, with ``cross_ack`` and the two request stages at
positions 486 to 488 of chain 2. At ss the core reset reaches the registers of
``u_csr_core`` 6.6 ns after its edge in dpe_rev3. The reasons of the
functional constraints hold for revision 3. In revisions 1 and 2 the reason of
the exception into ``reg_clk`` fails only in D4's case, which the integration
notes carry as an erratum. The gate-level simulation of these cases, DRC, LVS
and the rest of sign-off of dpe_rev3, the proofs, and the sign-off of the
grade and the derivative were not part of the review.

Revision 4 review
=================

Row L1 is the failing case that revision 4 corrects, seen at the ports of
release 1.7. The plan of revision 4 (specification, section Revision 4, with
the interface description's sections Streams, Registers, Requests that meet
and Resets) was then reviewed by a reviewer who had no part in it (rows L2 to
L6). The reviewer ran revision 4's RTL with the clear of ``TABLES_READY`` at
36 points of a bin, with a register reset, a core reset and both resets while
a bin finished, with table writes and repeated clears in mid-bin, and with a
change of tables between bins. The reviewer also derived the new enable from
the final netlist's cells, compared the netlists and scan chains of revisions
3 and 4, and timed the new paths at ss and ff.

====  ===================================  ========  ======================================  ==============================
id    failing case                         severity  fix                                     covered by
====  ===================================  ========  ======================================  ==============================
L1    the usual table sequence started     serious   revision 4: ``TABLES_READY`` at 0       bench run ``reg_reset`` (seed
      while a bin is part-way through its            holds only a bin's first word           1, ``+mid_bin``), which fails
      load: with words offered back to               (specification, section Revision 4);    on revision 3's RTL; the
      back, ``CTRL`` = 0 after word 51 of            revisions 1 to 3 keep it as an erratum  review's 36 clear points
      bin 0 lets one or two more words               with a way round it for software
      in, then ``cube_rd_ready`` stays               (integration notes)
      low, ``STATUS.IDLE`` stays 0 and a
      table write is dropped, in
      revisions 1 to 3; a register reset
      in mid-bin leaves the same state
L2    the clear meets a bin's first word:  minor     the specification gives a whole bin,    the review's sweep of the
      the word is taken at the third                 with the last word 636 cycles after     clear against a bin's first
      ``core_clk`` edge after the                    the first                               word (8 of 16 trials)
      ``CTRL`` write, so 128 words follow
      the clear, not at most 127
L3    the same trace takes a first word    minor     the interface and the specification     the review's sweep; the
      after the core's copy of                       state that a first word can be taken    bench's ``mid_bin`` allows a
      ``TABLES_READY`` has fallen, which             up to and including the third           first word up to four
      the ready rule as first written                ``core_clk`` edge after the             ``core_clk`` cycles after the
      forbade                                        ``reg_clk`` edge that writes ``CTRL``   acknowledge
L4    the plan's hold figure into          minor     corrected to +0.65 ns (from             the reviewer's timing at ff,
      ``window_stale`` (+2.04 ns) came               ``u_ready_sync.q`` through the new      repeated on run V4's
      from ss delays; at ff it is +0.653             cells)                                  extraction
      ns
L5    a dropped table write also drops     minor     the interface gives six cycles          the review's gaps around a
      the prefetched window word, so                                                         table write (revision 3 gives
      words on either side are taken up                                                      the same)
      to 11 cycles apart, not 5 plus two
L6    the plan's description of the        none      wording corrected                       none needed
      ``o21ai`` term leaves out that the
      other hold terms join behind it
====  ===================================  ========  ======================================  ==============================

The reviewer found sound the new enable, which equals revision 4's
``window_invalid`` for all 8,192 values of its 13 inputs, ``_26160_`` as
``chirp == 0``, the 12 changed pins as the only difference between the
netlists of revisions 3 and 4, the unchanged scan chains, ``ID`` 0x44504504
with the other reads of bits 0 to 3 unchanged over 100,000 random vectors,
and the new net ``fix_bin_start`` (921.1 um, 0.246 pF against the
``buf_4``'s 0.353 pF, 1.10 ns of slew at ss against 1.35 ns). In every RTL run
the part-loaded bin finished, ``IDLE`` rose, the table writes were performed
and the bins after a change of tables matched their cases. 11 of the 12
bench runs of revision 3 passed on revision 4's RTL, with 1,135 cycles a bin
and 291,741 cycles a frame as before, and ``reg_reset`` failed because it
expected input to stop in mid-bin after a register reset. The gate-level and
SDF simulation, shift mode, the tt corner, DRC, LVS, the proofs, the grade,
the derivative and power were not part of the review.
