============
Verification
============

The reference model (model/dpe_model.py) computes the outputs of every range
bin from the specification's arithmetic, and model/gen_cases.py writes the
directed and workload vectors of tests/cases. The top-level testbench
(tb/dpe_tb.sv, with the protocol checks of tb/dpe_checks.sv) was written
from the specification and the interface description, and compares every
output word with those vectors. The sign-off command runs it on the RTL, on
the synthesized netlist and on the final netlist.

Bench runs
==========

==================  ====================================================================
run                 what it covers
==================  ====================================================================
``workload``        one 256-bin frame at full rate; prints ``bin_cycles`` (the mean
                    interval between bin completions) and ``frame_cycles`` and gives
                    the activity for power
``cases``           every directed case of tests/cases with its own table, sticky bits
                    after each, and six bins of constant chirps whose results the
                    bench computes itself
``stalls`` (2)      random back-pressure on both outputs, alone and together, and input
                    starvation; no more than four bins held
``core_reset`` (2)  core reset alone in mid-traffic, resynchronization on the next frame
                    start, accesses in the first cycle after the reset
``reg_reset``       register reset alone in mid-traffic
``reset_min`` (2)   both resets at their minimum length, alone and together, from a
                    random phase, across every cycle of crossing accesses, and table
                    reads while a bin loads with a four-cycle core reset in each
                    cycle around the core's answer
``csr``             register map, acknowledge rules, sticky bits, table writes while
                    busy and at a bin's first word, table reads during a transform
``table_reset``     core reset during a burst of table writes, then a read-back of the
                    whole table
==================  ====================================================================

Surviving mutants
=================

The mutation check draws 30 mutants over all modules and 20 in control logic,
and three draws are run (the default and seeds 2 and 3). With the bench as it
stands they catch 90%, 90% and 96.7% of all mutants and 90%, 90% and 95% of
the control mutants. A survivor that a legal input sequence can show gets a
test. One that no legal input can show is proved by tb/proofs (``make
proofs``, about two minutes). Each proof compares the mutated unit with the
unit, or proves a property of the unit that makes the two agree, from a start
of zeros and under the limits that the interface sets on the unit's inputs.
SRAMs are cut out: an access of one copy must be matched by the same access of
the other, and both read the same unknown word. Clock gates become enables,
and ``reg_clk`` edges fall on ``core_clk`` edges every three to five cycles.
Each proof also has a check, a visible change of the same unit that it must
find, so that a proof that cannot tell two designs apart fails. The sign-off
command's check does not read these proofs, so the proved mutants still count
as survivors there.

======================================  ==========  ==========================================================
mutant                                  draws       outcome
======================================  ==========  ==========================================================
aligner ``length[1]`` stuck at 0        all         proved (``aligner_length``) for block exponents up to 12,
                                                    which the specification shows to be the largest
table ``port0_reading`` stuck at 1      all         proved (``table_read``): both users take the read data in
                                                    the cycle after each load
sequencer ``credit_ok`` stuck at 1      all         open: moves only the cycles in which ``cube_rd_ready`` is
                                                    high, which the interface leaves free; no load queue
                                                    holds more than 3 of its 4 entries in any run, and a
                                                    proof that none overflows was undecided after 900 s
``withdrawn`` condition stuck at 0      control     proved (``withdrawn``)
``respond`` stuck at 1 on response      control     caught by ``reset_min`` (seed 3): a table read answered
                                                    just before a minimum core reset returned a window word
table ``csb0`` always selected          control     open: differs only for a table write that reaches the
                                                    SRAM pins between the deselect and the logic reset, which
                                                    the interface allows to be performed or not
``next_shift[0]`` inverted              seed 2      proved (``next_shift``): the engines take the shift an
                                                    odd number of cycles after each load
bank 7 clock gate test enable           seed 2      proved (``bank_clock``)
bank ``port0_reading`` not reset        seed 2      proved for banks 7 and 4 (``bank7_port0_reading``,
                                                    ``bank4_port0_reading``)
``transform_pointer[1]`` inverted       seed 2      proved (``transform_pointer``)
engine ``input_valid`` not reset        seed 3      proved (``engine_input_valid``)
test-mode SRAM-off term                 seed 3      never selected with ``test_mode`` at 0; proved for each
                                                    unit that reads it (``test_mode_bank``, ``_table``,
                                                    ``_reader``, ``_unload``)
aligner pair load                       seed 3      open: its proof was undecided after 1,500 s, although its
                                                    check found a difference; the extra load writes a bubble
                                                    that repeats the even bin's field, which is reasoned only
======================================  ==========  ==========================================================

The new step of ``reset_min`` depends on the phase of ``reg_clk``: it caught
the ``respond`` mutant with 9 of 10 seeds, among them seed 3 of the bench's
two ``reset_min`` runs, but not with seed 1. The proofs cover a start of zeros at cycle granularity, with resets
that span a clock edge, and abstract the SRAMs and, in the engine's proof,
the multiplier products, which can only widen what the proof allows.

Revision 2
==========

Revision 2 is verified by the same bench and model, patched and applied to a
copy of the sources together with the RTL of the revision. The bench expects
``ID`` = 0x44504502 and checks ``STATUS`` bit 5 (``INPUT_HELD``) in every
``STATUS`` read of every run against the bounds that the interface
description gives at the ports (section Registers). For this it counts the
bins in the block at the ports and tracks, edge by edge, whether the bit is
surely set, possibly set or surely clear. A clear is taken to act at some
edge between the write's request and its acknowledge. A read must return 0
when no word has been offered with four bins or more in the block since the
request of the last clear, or since the last core reset. It must return 1
when, since the last clear, a word has waited for 32 cycles with four whole
bins in the block and no word of the oldest offered on either output. The
interface gives 9 to 14 cycles for the newest bin's last samples, depending
on the load queues, which the ports do not show. Any other read
may return either value. The reference model gives the rule itself, cycle by
cycle, with unit tests for set, hold, clear, a set against a clear, and core
reset.

==========================  ============================================================
run or check                what it covers
==========================  ============================================================
every run                   ``ID`` reads 0x44504502, and bit 5 of every ``STATUS`` read
                            stays within the bounds above
``input_held``, held        Both outputs are held until input stops. The bit is set,
outputs                     set again at once by the waiting word after a clear, kept
                            after the bins leave and after a write of the other sticky
                            bits, and cleared by a write of 1.
``input_held``, open slot   The bit is not set by words offered while ``TABLES_READY``
                            is 0 with an empty block or three bins in, nor during the
                            hold of table writes that are dropped while three bins load
                            or performed while the reader drops words ahead of a frame
                            start. With four bins in it is set although
                            ``TABLES_READY`` is 0.
``input_held``, clear       A clear meets the last cycle in which the held word sets the
sweep                       bit (below).
``input_held``, core reset  A core reset with four bins held clears the bit.
proof ``input_held``        The rule holds at every ``core_clk`` edge, with a set
                            winning over a clear (below).
==========================  ============================================================

The edge in which a clear is performed depends on the crossing, so the
ports cannot put a set and a clear into one edge. The clear sweep therefore
holds four bins, requests a clear at a fixed cycle and lets the outputs
resume at a cycle that moves in steps of four, and then of one around the
turn. Each point reads the bit once the waiting word has been taken. The run
requires 0 for every point whose word was taken up to some cycle and 1 for
every later one. The bit reads 0 for words taken up to 12 cycles after the
clear's request and 1 from 15 cycles on, over 18 points. Words are taken on a
coarse rhythm, so the turn is not found to the cycle, and the sweep does not
show by itself which of set and clear wins.

The proof ``input_held`` shows that, and runs from the patched copy of
tb/proofs with the others (``make fix-proofs``, about 40 s of its 3 minutes,
and part of ``make ci``). Its harness computes the bit from the rule of the
interface, with the load slot open while its slot state is free or loading
and the clear in the cycle in which the core performs the write, and
requires every ``STATUS`` answer of the core to carry that bit. The slot
states and the load pointer are cut loose, so that any sequence of open and
closed load slots is covered, which can only widen what the proof allows.
Its check, the same rule with the clear winning, fails in 15 cycles, and the
proof fails on the frozen RTL. The other proofs pass on revision 2 as well.

With the frozen RTL the patched bench fails in eight runs: on ``ID`` in
``core_reset`` (both), ``reset_min`` (both), ``csr`` and ``input_held``, on a
bit 5 bound to 1 in ``workload`` and ``reg_reset``, and in every step of
``input_held`` that expects the bit set. By the sign-off command's count the
twelve runs take 28 s together, of which ``input_held`` takes 2 s.

On revision 2 the three draws of the mutation check (the default and seeds 2
and 3) catch 90%, 86.7% and 96.7% of all mutants and 90%, 90% and 95% of the
control mutants, and the runs reach 99.3% of the RTL's lines and 98.4% of its
branches. No draw places a mutant in the logic of ``INPUT_HELD``. The
survivors in the register crossing and the sequencer are those of release 1.
``withdrawn`` and ``transform_pointer`` are proved again on revision 2, and
``credit_ok`` stays open. Two mutants of seed 2 that the sign-off command proved
equivalent in release 1 (the crossbar's ``operand_info[7]`` and the gather's
``returned``) now count as survivors, since its proofs of them gave no
answer within their time limit.

100 MHz grade
=============

The grade's sources are revision 2's with the grade's RTL patch, and its bench
is revision 2's, unchanged (tb/ with revision 2's bench and model patches).
``make grade-bench`` runs the sign-off command's design and bench checks on
the grade's copy, and ``make grade-proofs`` the proofs. The bench passes in
all its runs, with a mean of 1,135 cycles a bin (``bin_cycles``, bins 1,136
cycles apart once the four slots are full, the first bins and the frame's
last sooner) and 291,740 cycles a frame, as on revision 2, and the sixteen
proofs pass, ``input_held`` among them. The
proofs tap ``rst_n`` at the top level, which the grade keeps as the core reset
that the register port's core side takes.

The three draws of the mutation check on the grade's copy catch 90%, 86.7% and
96.7% of all mutants and 90%, 90% and 95% of the control mutants, the figures
of revision 2, and the runs reach 99.3% of the lines and 98.4% of the
branches. No draw places a mutant in the twelve release registers. The
default draw leaves the five survivors of revision 2's default draw (the
aligner's ``length``, the table interface's ``port0_reading`` and ``csb0``
term, the sequencer's ``credit_ok`` and the crossing's ``withdrawn``). Seed 2
leaves six (the block exponent's ``next_shift``, a bank clock gate's scan
enable, the crossbar's ``operand_info[7]``, a bank's ``port0_reading``, the
gather's ``returned`` and the sequencer's ``transform_pointer``) and seed 3
two (an engine's ``input_valid`` reset and the test-mode term of
``sram_off``). Each lies in logic that the grade does not change, and those
that the proofs name are proved on the grade's copy as well. The bench is
locked, so no test is added for the grade, and tb/pending lists nothing for
it.

Compact derivative
==================

The compact derivative's sources are revision 2's patched copy without
further change, and its bench is revision 2's, unchanged. The sign-off
command's bench check passes in all sixteen items on the derivative's copy
(runs S14 and S15), with a mean of 1,135 cycles a bin (``bin_cycles``) and
291,741 cycles a frame, and
its gate-level runs pass on the synthesized and the final netlist. The
default draw of the mutation check catches 90% of all and of the control
mutants and leaves revision 2's five survivors of that draw, with the reasons
given above, and the runs reach 99.3% of the lines and 98.4% of the
branches. Seeds 2 and 3 were not drawn on the derivative, since its RTL is
revision 2's. tb/pending lists nothing for it.

Timing simulation
=================

Every final netlist is also simulated with the delays of its layout, at the
slow and the fast corner, by a testbench of its own (tb/timing). The
sign-off command's gate-level runs, the scan shift check and the four-state
check all run without delays, so this is the only simulation in which a
wrong timing exception, a path that static timing does not see, or a reset
that is released unsafely can show. Nothing in it changes a layout.

Netlists and delays
-------------------

===============  ========  ======  =================  =================
configuration    kit       period  slow run           fast run
===============  ========  ======  =================  =================
``dpe``          original  12.5    ss_100C_1v60, max  ff_n40C_1v95, min
``dpe_eco``      updated   12.5    ss_100C_1v60, max  ff_n40C_1v95, min
``dpe_fix``      updated   12.5    ss_100C_1v60, max  ff_n40C_1v95, min
``dpe_rev4``     updated   12.5    ss_100C_1v60, max  ff_n40C_1v95, min
``dpe_100``      updated   10.0    ss_100C_1v60, max  ff_n40C_1v95, min
``dpe_compact``  updated   12.5    ss_100C_1v60, max  ff_n40C_1v95, min
===============  ========  ======  =================  =================

``dpe`` and ``dpe_eco`` are revision 1, ``dpe_fix`` is revision 2, and
``dpe_rev4``, ``dpe_100`` and ``dpe_compact`` are revision 4.

The netlist is each configuration's final netlist (``6_final.v``, the
hand-off's ``dpe.v``). Its SDF is written by the timer in a session of its
own for each corner, from the final database, the Liberty of that corner in
the configuration's kit, the SRAM's typical Liberty, the routed parasitics of
that corner (maximum RC at ss, minimum at ff) and the constraints of the
timing views, with propagated clocks. The slow run takes the SDF's maximum
values and the fast run its minimum values. Arcs that static timing leaves
out, those from inputs held by case analysis (``scan_en``, ``test_mode``) and
those from asynchronous resets to outputs, are written with their own
delays, so that the reset and shift tests are timed as well. The same
session writes the mean clock arrival at the registers of each clock, the
reference of every port budget in the constraints.

The SDF leaves out the 5% derates and the uncertainties, which are margins
of static timing and not delays (an SDF written with and without the derates
is the same file). The SRAM has a typical view only, so its delays and
checks in the SDF are typical at every corner, and results at its pins are
estimates. Its model is the kit's behavioural model, in a run-time copy with
its messages off and its own fixed read delay of 3 ns set to 0, so that read
data change at the falling edge plus the SDF's delay. The simulator applies
the macro's delays and checks at its pins. The model also makes its read
data unknown 1 ns after each rising edge, which the typical view does not
state, so a capture register clocked more than 1 ns after its SRAM would
take an unknown value. Crosstalk and IR drop are not in the delays.

Ports
-----

The port budgets of the constraints are given against the mean arrival of
their clock at the registers, so the testbench drives and samples every port
against that arrival. With ``L`` the mean arrival in the run's SDF and ``E``
an edge of the clock at its port:

* an input changes at ``E + L + d``, where ``d`` is the input's maximum
  delay in the slow run (cube streams 5.6 ns, ``cfar_ready`` 4.4 ns,
  register port 20 ns) and its minimum delay, 0, in the fast run;
* an output is sampled at ``E + L - d`` of the capturing edge, with ``d``
  its maximum output delay (5.6, 4.4 and 20 ns), and must not change from
  then until ``E + L``, its minimum output delay of 0;
* in shift mode both clocks run at 50 ns and ``scan_in`` and ``scan_out``
  have 20 ns on each side.

``core_rst_n`` is asserted at any phase. Its first register samples it
through the D input, so its release is also taken at any phase. The core
asserts its logic reset on a clock edge three edges later, so the outputs of
the core domain are judged against their windows in reset too, since the
interface description defines them from the second edge after
``core_rst_n`` is sampled low. The resets test asserts the core reset once
while both output streams offer a word, so that the withdrawal of both
valids is timed. ``reg_rst_n`` is asserted at any phase and
released at a ``reg_clk`` edge at the port, as its input delay of 0 states.
Both registers of its synchronizer take it on their asynchronous reset, and
the second would fail its recovery check for a release near an edge although
its D input is then 0. The register domain acts on ``reg_rst_n`` at once
(``csr_ack`` is low from the moment it falls), so the register port's
outputs are not judged from its fall until it has been released.

``reg_clk`` runs at 50.0 ns with a start phase drawn from the seed, except
in the register test, where it runs at 50.01 ns, so that its edges slip by
0.01 ns against ``core_clk`` each cycle. The crossings are then sampled at
every phase of ``core_clk`` in steps of 0.01 ns (12.5 ns in 1,250
``reg_clk`` cycles), finer than the setup and hold windows of their
registers (0.021 ns and more at ff, 0.081 ns and more at ss).

The crossing and table tests set the phase of ``reg_clk`` against
``core_clk`` by one longer low phase of ``reg_clk``, which keeps its period
of 50.0 ns otherwise. That period is four ``core_clk`` periods at 80 MHz and
five at 100 MHz, so the phase then holds until the next change. A phase is
given at the registers, as the time from the mean arrival of ``core_clk`` to
that of ``reg_clk``. At the ports the ``reg_clk`` edge then lies later by the
difference of the two arrivals in the run's SDF (1.09 ns at ss and 0.42 ns
at ff on ``dpe_fix``).

Timing checks
-------------

Every cell model keeps its timing checks, with the SDF's limits and with
negative limits acting. A violation is reported with its instance, check and
time, and does not make the register unknown, so the run goes on and every
violation of the run is counted. The first register of each synchronizer is
the only exception. These registers are found in the SDF session by query:
the registers of the synchronizer wrapper's first stage whose D or reset
input is reached, with no register between, from a register of the other
clock or from a reset port. A first stage samples such a signal at any phase
by design and gives its output a full cycle to settle before the second
stage takes it, so its violations are counted and reported but do not fail
the run.

Violations at a register without a reset or set during a core reset, from
the fall of ``core_rst_n`` until the core domain has left reset four
``core_clk`` edges after its rise, are also counted apart. The reset's
assertion reaches the registers that it clears at no fixed phase, and their
outputs then change the D inputs of registers without a reset anywhere in
the cycle (design review D3). The four-state check starts every such
register unknown and shows that no value it holds when the core leaves reset
reaches a control output, and the testbench checks every word after each
reset, so such a value cannot be seen.

A run fails on:

* any other timing-check violation, at a register, latch, clock gate or SRAM
  pin;
* an output word or register read that differs from the expected one;
* an unknown on ``cube_rd_ready``, ``cube_wr_valid``, ``cfar_valid``,
  ``cfar_bin_start``, ``cfar_frame_start`` or ``csr_ack`` after the resets
  have acted, or in a word that is taken;
* an output that changes inside its sampling window (a data output, such as
  ``cube_wr_data`` or ``cfar_data``, only at an edge where its valid is high,
  since the receiver takes data only then);
* a test that does not end within its watchdog;
* an incomplete annotation. The simulator's counts of matched cells and of
  applied delay, interconnect and check rows must equal the SDF's, with no
  unresolved name and no parse error. Every cell of the netlist with a timing
  arc in its Liberty must have an entry in the SDF. Cells without an arc
  (taps, decaps, fill, antenna diodes, ties) are listed by type. Rows that
  repeat a select arc of the other sense must carry the same values, and
  empty values (the rising delay of a reset to an output, which a reset never
  causes) are counted by kind.

Tests
-----

Each of the twelve runs (six netlists, two corners) runs these tests in one
simulation, in this order, and prints its simulated cycles and, for the
stream test, the cycles a bin. ``crossing`` runs on the netlists of revision
3 and later. The stream monitor fails a word taken while ``TABLES_READY`` is
0 once the clear has crossed, and from revision 4 on only a word that starts a
bin.

===================  =====================================================================
test                 what it does
===================  =====================================================================
``resets``           with the tables loaded and ``TABLES_READY`` set (again after each
                     register reset), each domain's reset alone in mid-traffic, then both
                     together, at the minimum lengths of the interface description (4
                     ``core_clk`` cycles, 2 ``reg_clk`` cycles), with a register access
                     presented and a cube word offered in the first cycle after each
                     reset ends; the stream resumes at the next frame start, and at least
                     one whole bin after each reset is checked word by word
``registers``        every register written where writable and read back, the table
                     written and read back in full, with ``reg_clk`` at 50.01 ns
``stream``           four consecutive range bins of the ``random`` case at the sustained
                     rate, with back-pressure on both output streams, every output word
                     checked; prints the cycles between completed bins
``revision``         ``ID`` reads 0x44504501 to 0x44504504 by revision; from revision 2
                     on ``INPUT_HELD`` is set by a word offered with four
                     bins held and cleared by a write of 1
``read_reset``       a read of table word 17, of table word 90 and of ``ID``, each cut by a
                     register reset of minimum length asserted at a drawn phase of each of
                     the ten ``reg_clk`` cycles after the request rises; the next access, a
                     read of the other table word, is presented in the first cycle after
                     the reset
``table_meet``       a table write against a bin's first word, offered for successive ready
                     cycles after the request rises until the write is performed, with the
                     reader's rhythm moved against the request by one ``core_clk`` cycle at
                     a time
``crossing``         a ``STATUS`` read across a core reset of minimum length, asserted in
                     each ``core_clk`` cycle from the request's rise to the acknowledge,
                     with ``reg_clk`` 0 to 3 ns after ``core_clk`` in steps of 0.01 ns
                     (revisions 3 and 4)
``scan``             shift mode at 50 ns on both clocks: every chain is filled and
                     emptied with a pseudo-random pattern, and each ``scan_out`` must
                     repeat its ``scan_in`` exactly the chain's length later; the mode
                     changes with both clocks stopped, and both resets stay inactive,
                     since in test mode they reach every register directly
===================  =====================================================================

In ``read_reset`` a read acknowledged before the reset must return its
word. One that the reset cuts short gets no acknowledge, and the next read
must return its own word, which differs from the cut one, so that a stale
answer of the crossing is seen. ``csr_ack`` must stay low from the reset's
fall until two edges after its release. Of the 30 reads of a run, 20 are cut
short and 10 acknowledged before the reset (18 and 12 on ``dpe_100``).

In ``table_meet`` the first word (frame and bin start, exponent 0) is driven
so that the receiver first samples it at a predicted edge with
``cube_rd_ready`` high. Each try reads ``STATUS`` and the table word. The
write must be dropped, with ``TABLE_DROP`` set and the word unchanged,
exactly when the word was taken at that edge, and performed otherwise, with
the word taken after the hold. Every dropped write must have its word taken
before every performed one. The reader offers ready once in four cycles while
idle, so the four rhythms give the last dropped write's word in four
consecutive cycles, and the rhythm that would offer ready in the next cycle
finds it held. The latest of the four is therefore the last cycle in which a
word can be taken ahead of the write's check, the case of section Requests
that meet in the interface description. It lies 11 cycles after the
request's rise at the port at ss and 13 at ff (13 and 15 on ``dpe_100``), and
the test takes 14 to 18 writes.

In ``crossing`` a frame-start word without bin start and with exponent 15 is
taken before each read, so that ``STATUS`` reads 0x00000012
(``MARKER_ERR``, ``INPUT_SAT``, not idle) before the reset and 0x00000001
after it, and the two words differ in three bits. The core reset is asserted
half a cycle after a ``core_clk`` edge and held for four cycles. The cycles
from the request's rise to the acknowledge are counted on an undisturbed
read (28 at ss, 29 at ff, 29 and 31 on ``dpe_100``), and every one of them is
tried at each of the 301 phases. Each read must be acknowledged once, within
16 ``reg_clk`` cycles after the core domain leaves reset, and return one of
the two words. At a given phase a read must return the word before the reset
for every reset later than one that did, since an access that the core
acknowledged before a reset is not performed again.

Design review D4 put the failing phase at 2.37 to 2.78 ns at ss. On revision
2's netlist the test finds mixed reads and setup violations at ``csr_rdata``
from 1.73 to 2.75 ns at ss and from 0.49 to 0.77 ns at ff, and a sweep of the
whole period in steps of 0.1 ns found none outside 0 to 3.1 ns (run T5). The
range of 0 to 3 ns holds both corners' windows. Within it, from 2.00 to
2.47 ns at ss, revision 2 returned words that mixed the two without any
timing check failing, so the test judges the whole word as well as the
checks.

The crossing test takes 8,428 to 9,331 tries and 310,000 to 373,000
``core_clk`` cycles a run, about 2 minutes. ``read_reset`` and
``table_meet`` add about 4,000 cycles and a few seconds to every run.

The harness is run on bad inputs, and each must fail (``make
timing-sim-self-test``):

* The frozen netlist at ss with a ``core_clk`` period of 9.0 ns, below its
  minimum (12.5 ns less the sign-off setup slack of 1.74 ns is 10.76 ns, and
  about 9.9 ns without the uncertainty and the derates), must fail on setup
  checks in the stream test.
* The frozen netlist at ff with a hold limit raised past the slack of its
  worst hold path must fail on a hold check at that register. The worst hold
  path of all (+0.050 ns at sign-off, from ``csr_wdata[4]`` into the
  crossing register) cannot be shown this way: that register's clock gate
  pulses only while the register port holds ``csr_wdata``. The harness
  therefore takes the worst hold path between two ``core_clk`` registers in
  the SDF session (a scan link of +0.092 ns, which the scan test shifts
  through in every cycle) and raises the hold limits at its end by its slack
  plus 0.3 ns.
* An SDF without the entry of one register must fail the entry check, one
  whose repeated select rows differ must fail the row check, and one that
  names an instance the netlist lacks must fail the simulator's counts.
* The crossing test on revision 2's netlist at ss, with ``reg_clk`` 1.75 to
  1.80 ns after ``core_clk``, must return a word that is neither of the two
  and fail a setup check at ``csr_rdata`` (6 such reads and 12 violations).
* Of four violation rows against a core reset and a register reset, only the
  one at a register without a reset inside the core reset may be set apart:
  the same time at a register with a reset, and a register without one after
  the core reset or inside the register reset, must still fail the run.

``make timing-sim-erratum`` runs the crossing test alone on ``dpe_fix`` at
both corners and records what it shows in build/timing_sim/erratum. It fails
only when a run does not finish or is not fully annotated, and ``make
signoff`` does not run it. Both corners show design review D4 (run T5).

Timing exceptions
-----------------

The constraints hold 14 timing exceptions, seven in each mode. The
simulation keeps every timing check at the registers that they cover, so it
shows each exception to hold where a test drives the paths behind it.

================================  =====  ==================  ====================================================
exception                         mode   exercised by        what the runs show
================================  =====  ==================  ====================================================
case analysis 0 on ``scan_en``,   func   every test but      both inputs are held at 0 throughout
``test_mode``                            scan
``set_max_delay 10`` from the     func   resets, crossing    ``core_rst_n`` reaches only the core reset's
reset ports                                                  sampling register, whose violations are a first
                                                             stage's; ``reg_rst_n`` is released at an edge and no
                                                             recovery or removal check fails at any register
false hold from the reset ports   func   resets, crossing    as above: no removal check fails
``set_max_delay`` of one          func   registers, resets   no check fails at the 41 registers that take the
``core_clk`` period from                                     crossing's address and data; violations occur only
``reg_clk`` to ``core_clk``                                  at the request synchronizer's first stage
false hold from ``reg_clk`` to    func   registers, resets   as above
``core_clk``
``set_max_delay`` of one          func   registers,          no check fails at the 32 ``csr_rdata`` registers,
``core_clk`` period from                 crossing            also with a core reset in every cycle of a
``core_clk`` to ``reg_clk``                                  ``STATUS`` read on revision 3; violations occur
                                                             only at the acknowledge synchronizer's first
                                                             stage. Revision 2 fails at three of them
                                                             (design review D4, run T5)
false hold from ``core_clk`` to   func   registers,          as above
``reg_clk``                              crossing
case analysis 1 on ``scan_en``,   shift  scan                both inputs are held at 1 while both clocks run;
``test_mode``                                                every chain repeats its input exactly its length
                                                             later
``set_max_delay 20`` from the     shift  scan                nothing: both resets stay inactive in shift mode
reset ports                                                  (design review D7)
false hold from the reset ports   shift  scan                as above
``set_max_delay 20`` from         shift  scan                nothing that a check can show: every crossing
``reg_clk`` to ``core_clk``                                  endpoint is a scan register whose data check is off
                                                             while ``SCE`` is 1
false hold from ``reg_clk`` to    shift  scan                as above
``core_clk``
``set_max_delay 20`` from         shift  scan                as above
``core_clk`` to ``reg_clk``
false hold from ``core_clk`` to   shift  scan                as above
``reg_clk``
================================  =====  ==================  ====================================================

Results
-------

``make timing-sim-runs`` runs the twelve simulations side by side, one
thread each, within ``make signoff`` (run R11). Every run passes, and each
gave the counts of the same layouts' runs before the release (run G8), since
a run repeats exactly for a given seed.

===============  ======  ===========  =====  =====  ==========  ===========  ========  ==========  ========================
configuration    corner  core cycles  words  reads  violations  first stage  in reset  bin cycles  crossing
===============  ======  ===========  =====  =====  ==========  ===========  ========  ==========  ========================
``dpe``          ss      51,238       2,401  383    0           19           0         1,052.0     not run
``dpe``          ff      51,323       2,401  387    0           6            0         1,052.0     not run
``dpe_eco``      ss      51,242       2,401  383    0           20           0         1,052.0     not run
``dpe_eco``      ff      51,327       2,401  387    0           5            0         1,052.0     not run
``dpe_fix``      ss      51,242       2,401  383    0           18           0         1,052.0     not run
``dpe_fix``      ff      51,327       2,401  387    0           5            0         1,052.0     not run
``dpe_rev4``     ss      362,111      2,402  8,812  0           258          0         1,052.0     8,428 reads: 6,700
                                                                                                   before, 1,728 after
``dpe_rev4``     ff      367,515      2,402  9,117  0           30           0         1,052.0     8,729 reads: 6,622
                                                                                                   before, 2,107 after
``dpe_100``      ss      409,362      2,400  9,119  0           29           12        1,052.7     8,729 reads: 6,622
                                                                                                   before, 2,107 after
``dpe_100``      ff      429,404      2,400  9,725  0           8            0         1,052.7     9,331 reads: 6,622
                                                                                                   before, 2,709 after
``dpe_compact``  ss      360,548      2,402  8,812  0           206          0         1,052.0     8,428 reads: 6,700
                                                                                                   before, 1,728 after
``dpe_compact``  ff      366,920      2,402  9,117  0           52           0         1,052.0     8,729 reads: 6,622
                                                                                                   before, 2,107 after
===============  ======  ===========  =====  =====  ==========  ===========  ========  ==========  ========================

Violations are those outside the synchronizers' first stages, and the first
stage column counts those at them (at the request and acknowledge
synchronizers and the core reset's sampling register). The column grows on
revision 4 with the crossing test's 8,400 to 9,300 core resets. The in reset
column counts violations at registers without a reset during a core reset
(section Timing checks), all of them at ``u_fft.u_seq.pipe_info`` in two
core resets of the resets test. Each run checks 2,400 to 2,402 output words, no mismatch and no unknown was seen, and
no output changed inside its window. In the crossing column no read returned
another word, and no read returned the word after the reset for a reset later
than one that gave the word before it. Every annotation was complete: on the
frozen netlist 41,892 cell entries, 107,221 delay, 120,029 interconnect and
115,028 check rows all applied, 791 empty reset-rise values, and no entry for
231 ties and the physical cells (taps, decaps, fill, 104 antenna diodes),
which have no timing arc. The bin cycles are the mean interval between the
completions of the stream test's four bins with about 9% back-pressure on
each output. The last bin's unload has no transform beside it, so the figure
lies below the 1,136 cycles between bins of the full-frame workload run
(run D3), which remains the throughput figure.

The self-test (``make timing-sim-self-test``, about a minute and a half)
passes: at 9.0 ns the frozen netlist stops after 200 setup violations (the
first at ``u_reader.s2_q_high[21]``), the raised hold limits of the scan link
from ``u_fft.u_xbar.load_data[10]`` to ``load_data[14]`` give 934 hold
violations there, the SDF without one register's entry, with a changed
repeated row, and with an unknown instance each fail their checks, and on
revision 2's netlist the crossing test found 6 mixed reads and 12 setup
violations at ``csr_rdata`` between 1.75 and 1.80 ns.

Not covered by the timing simulation: the SRAMs' real delays (their typical
view is used at both corners, so results at their pins are estimates),
crosstalk and IR drop, and metastability, since a first stage that fails its
check takes the new value at once. The crossing test asserts the core reset at
one phase in each cycle, sweeps ``reg_clk`` from 0 to 3 ns only, and reads
``STATUS`` only; table reads and writes across a core reset, and writes cut
by a register reset, are not swept. The combined reset lands at one
``reg_clk`` to ``core_clk`` phase a seed, and only seed 1 is run.

Revision 3
==========

Revision 3 is verified by revision 2's bench with the further patch
eco/revision3/bench.patch, which ``make rev3-sources`` applies with the RTL
of the revision to a copy of the sources. Every run expects ``ID`` =
0x44504503. The patch adds a test of resets against crossing accesses, which
runs at the end of ``core_reset`` with seed 1 and the plusarg ``+crossing``,
so the bench keeps its twelve runs.

The test is made of sweeps. A sweep takes one kind of access and one kind of
reset. It first measures the time from ``csr_req`` to ``csr_ack`` of the
access without a reset, and then asserts the reset in one ``core_clk`` cycle
of the access at each point. Cycle 0 is the cycle before ``csr_req`` rises,
and the sweep ends at the first point whose reset comes after ``csr_ack``.
Each ``STATUS`` access meets a bin started with a saturating first word and a
marked second word, so that ``STATUS`` reads 0x00000012 before a core reset
and 0x00000001 after it. Table accesses find the core idle, except the table
write with a bin started. Whether the core acknowledged an access before its
domain entered reset depends on when the reset is asserted and not on how
long it lasts, so a sweep with a long core reset must turn in the same cycle
as the one with a reset of minimum length.

==============================  ============================================================
run or check                    what it covers
==============================  ============================================================
every run                       ``ID`` reads 0x44504503.
``core_reset`` (seed 1), core   A reset of 4 cycles in each cycle of a ``STATUS`` read and
reset                           write, a table read, and a table write to an idle core and
                                with a bin started. The ``STATUS`` read and the write with
                                a bin started are swept again with a reset of 24 cycles.
``core_reset`` (seed 1),        A register reset alone in each cycle of a ``STATUS`` read and
register reset                  write and a table write, and both resets together in each
                                cycle of a ``STATUS`` read and a table write, each at its
                                minimum length.
acknowledge                     ``csr_ack`` is counted at the port and comes once for each
                                access. The next access, presented in the cycle after the
                                acknowledge or in the first cycle after a register reset,
                                returns its own data. With a core reset the acknowledge
                                comes at the time measured without the reset, or after the
                                core domain has left reset and within 16 ``reg_clk``
                                cycles of that.
``STATUS`` read                 The whole word from before the reset or from after it. The
                                word before comes at the time measured without the reset,
                                the word after only once the core domain has left reset.
                                The read turns once from the word after to the word before
                                as the reset moves later, starting with the word after in
                                cycle 0. A read acknowledged before a register reset
                                returns the word before.
``STATUS`` write                A saturating word taken after the acknowledge of a write
                                that clears every sticky bit leaves ``INPUT_SAT`` set.
                                With a register reset alone the bits are cleared if the
                                write was acknowledged, and cleared or kept otherwise.
table read and write            A read returns the stored word. A write to an idle core
                                leaves the new word with a core reset in any cycle. A write
                                with a bin started is dropped before the reset, with the
                                acknowledge at the time measured without it, or written
                                after the reset once the core domain has left it, and it
                                turns once. With a register reset the new word is written
                                if the write was acknowledged, and the new or the old word
                                is kept otherwise.
==============================  ============================================================

==================================  ======  =====================================================
sweep (seed 1)                      points  outcome by cycle of the reset
==================================  ======  =====================================================
``STATUS`` read, core reset         24      word after in cycles 0 to 6, word before from 7, with
                                            both lengths
``STATUS`` write, core reset        24      the only outcome allowed
table read, core reset              32      the only outcome allowed
table write, idle, core reset       32      written in every cycle
table write, bin started            28      written in cycles 0 to 9, dropped from 10, with both
                                            lengths
``STATUS`` read, register reset     24      not acknowledged in cycles 0 to 22
``STATUS`` write, register reset    24      not performed in cycles 0 to 7, performed without an
                                            acknowledge in 8 to 22
table write, register reset         32      not performed in cycles 0 to 7, performed without an
                                            acknowledge in 8 to 30
``STATUS`` read, both resets        24      not acknowledged in cycles 0 to 22
table write, both resets            32      not performed in cycles 0 to 13, performed without an
                                            acknowledge in 14 to 30
==================================  ======  =====================================================

In each sweep with a 4-cycle core reset three or four accesses are
acknowledged during the reset, and 17 with a 24-cycle reset. Revision 3's RTL with the core
reset put back on ``cross_ack``, or on the request synchronizer, fails the
test. The ``STATUS`` read then turns in cycle 10 or 8 with the short reset and
in cycle 8 or 7 with the long one, and the write with a bin started in cycle
17 or 15 against 12 or 11.

With revision 2's RTL (a copy of build/rev3_base with the patched bench,
given to the sign-off command with ``-D source=``) the bench fails in six
runs on ``ID``: both ``core_reset`` runs, both ``reset_min`` runs, ``csr``
and ``input_held``. The one other failure is the turn of the table write
with a bin started, in cycle 15 with a 4-cycle reset and in cycle 12 with a
24-cycle one. With the short reset in cycles 10 to 14, where revision 3
keeps the write dropped, revision 2 takes the acknowledge back and performs
the write again on the idle core after the reset, the second performance of
design review D4. With the long reset this happens only in cycles 10 and 11,
since in the later ones the register side has dropped its request before the
reset ends. The ``STATUS`` read turns in cycle 8 on revision 2 with both
lengths, one cycle later than on revision 3, and the word after the reset
that the second performance returns is an outcome the ports allow. A word
that is neither value needs a netlist's delays, so D4's mixed read does not
show at RTL level.

The test waits for the end of each access through the register master's
tasks, on an expression that is evaluated at every time step of every run,
once for each place in the code that reaches it. This costs every run about
30% (the twelve runs together took 44 to 45 s by the sign-off command's
count, over its 40 s guide, which slows the gate-level and mutant checks). A
version that presents its own accesses and polls for their end at falling
``reg_clk`` edges brought the runs without the test back to their earlier
cost on revision 3, but it failed on the 100 MHz grade's RTL: there the table
write with a bin started turned in cycle 12 with the short reset and in cycle
13 with the long one, because its accesses were timed for four ``core_clk``
cycles a ``reg_clk`` cycle. It was not taken, and the slower version stays.

The three draws of the mutation check (the default and seeds 2 and 3) give
these results on revision 3, and the runs reach 99.3% of the RTL's lines and
98.4% of its branches.

=========  ===========  ===========  ===============================================================
draw       all          control      survivors
=========  ===========  ===========  ===============================================================
default    90% (27)     85% (17)     aligner ``length[1]``, table ``port0_reading`` and ``csb0``
                                     term, sequencer ``credit_ok`` and ``fft_idle`` not reset,
                                     ``withdrawn`` condition
seed 2     86.7% (26)   90% (18)     ``next_shift[0]``, bank 7 clock gate scan enable, crossbar
                                     ``operand_info[7]``, bank 7 ``port0_reading`` not reset,
                                     ``transform_pointer[1]``, request synchronizer inverted in
                                     the return to ``READY``
seed 3     96.7% (29)   90% (18)     engine ``input_valid`` not reset, test-mode SRAM-off term,
                                     aligner pair field
=========  ===========  ===========  ===============================================================

Two survivors lie in the register crossing (``dpe_csr_core``), and no test
at the ports can show either. The ``withdrawn`` condition is proved again on
revision 3's copy of tb/proofs (proof ``withdrawn``, 19 s), which shows that
a request that fell while the core served an access is still low when the
core finishes it. The inverted request in the return to ``READY`` makes the
core side leave its acknowledged state while the request is still high,
which changes nothing while ``cross_ack`` holds, and stay in it when the
request falls in the very next cycle. Only a register reset can clear the
request that early, and the next access is then captured one ``core_clk``
cycle later, which the 16 ``reg_clk`` cycles of the interface allow. In the
register reset sweeps the mutant changes no acknowledge time. ``dpe_csr``
has no survivor in any draw. The other survivors lie in logic that revision
3 does not change. All but the sequencer's ``fft_idle`` appear in the
earlier draws (sections Surviving mutants and Revision 2), and ``fft_idle``
was not examined.

Revision 4
==========

Revision 4 is verified by revision 3's bench with the further patch
eco/revision4/bench.patch, which ``make rev4-sources`` applies with the RTL
of the revision to a copy of the sources. The patch was written from the
interface description by an author other than the RTL's, who read the RTL
patch while surveying the revision but built the checks from the rule. Every
run expects ``ID`` = 0x44504504. The sign-off command's design check allows
twelve runs, so the new test ``mid_bin`` runs after ``reg_reset`` with seed 1
and the plusarg ``+mid_bin``, as revision 3's crossing test runs after
``core_reset``.

``mid_bin`` writes the tables of the ``random`` case, sets ``CTRL`` to 1 and
offers words back to back with free output streams. At each of ten points it
clears ``TABLES_READY`` while a bin is part-way through its load, by a write
of 0 to ``CTRL`` (seven points) or by a register reset of minimum length
(three), and runs the usual table sequence with the window of the
``workload`` case, then sets ``CTRL`` again, and the next point swaps the two
windows back. One stale window word changes 49 to 128 of a bin's 128 cube
words in the reference model, so a bin windowed by old or mixed tables fails
the output comparison.

==============================  ============================================================
check                           what it covers
==============================  ============================================================
every run                       ``ID`` reads 0x44504504.
``reg_reset`` (seed 1)          After each register reset in mid-traffic the bin in load is
                                loaded to its end, every bin taken completes, and no bin
                                starts until ``CTRL`` is set again.
``mid_bin`` points              The clear reaches the reader at words 2, 52, 126, 127, 3, 64
                                and 125 (``CTRL`` writes) and 1, 51 and 126 (register
                                resets), with 0 to 3 whole bins already in the block, both
                                parities of the window pair at the start, middle and end of a
                                bin.
rest of the bin                 All 128 words of the cut bin are taken before ``IDLE``.
next bin held                   A bin's first word taken later than four ``core_clk`` cycles
                                after the ``reg_clk`` edge at which the bench sees the
                                ``CTRL`` write's ``csr_ack``, or after the register reset,
                                fails at once.
``IDLE``                        ``IDLE`` reads 1 within (n + 2) x 1,152 cycles and two
                                ``STATUS`` reads, for n bins in the block at the clear,
                                because load, transform and unload each pass a bin within
                                1,152 cycles (specification, Throughput).
table writes                    All 64 window words read back their new value, and
                                ``STATUS`` is ``IDLE`` with ``TABLE_DROP`` clear.
after ``CTRL`` = 1              Input resumes, every bin is equal to its stored case with the
                                window in place when its first word was taken, and the point
                                returns every bin it offered.
==============================  ============================================================

On revision 3's RTL with this patch the bench fails in seven runs: six on
``ID``, and ``reg_reset`` on the behaviour at every point, for example "the
bin in load stopped at 52 of its 128 words", "STATUS.IDLE still 0 3608 cycles
after the clear" and 64 table words that read their old value with
``TABLE_DROP`` set. With the ``ID`` check left at revision 3's value only
``reg_reset`` fails. Revision 4's RTL with the ready's term put back to
``tables_ready``, or with the window term put back to ``!tables_ready``,
fails ``reg_reset`` in the same way. With the ready's term forced to 1 the
bench passes: the window term alone holds the next bin, because the ready's
next state also needs ``window_ok_next``, which the window term clears. That
mutant cannot be told apart at the ports, and the bench checks the two terms
together.

``IDLE`` came at 40% to 58% of the bound over seeds 1 to 7, so a drain up to
about 1.7 times slower would still pass. The test holds no output stream and
never pauses the source during a point, and it does not try a table write
before ``IDLE``, a core reset inside the sequence, or accesses that race the
cut bin's last word. A clear that lands exactly on a bin's boundary is the
hold of revision 3 and is not aimed at. The word that a point reaches depends
on the request's timing and was read in a debug copy of the bench for seeds 1
and 3 only. ``reg_reset`` with ``+mid_bin`` takes 7 to 10 s alone against 1
to 2 s before, and the twelve runs are further over the sign-off command's
40 s guide. The timing simulation has no test of the sequence: its stream
monitor accepts a word in mid-bin while ``TABLES_READY`` is 0 on revision 4,
and its tests pass on the three netlists of revision 4.
