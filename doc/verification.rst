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
``workload``        one 256-bin frame at full rate; prints ``bin_cycles`` and
                    ``frame_cycles`` and gives the activity for power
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
