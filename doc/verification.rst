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
                    random phase, and across every cycle of crossing accesses
``csr``             register map, acknowledge rules, sticky bits, table writes while
                    busy and at a bin's first word, table reads during a transform
``table_reset``     core reset during a burst of table writes, then a read-back of the
                    whole table
==================  ====================================================================

Surviving mutants
=================

The mutation check draws 30 mutants over all modules and 20 in control logic.
Three draws were run (the default and seeds 2 and 3). One survivor of seed 3
(the reader's channel width) was visible at the ports and is now caught by the
constant-chirp bins of ``cases``. Each mutant below was run side by side with
the unmutated design on every bench run, comparing every output in every
cycle. The reasons are derivations, not formal proofs.

=====================================  ====================================================
mutant                                 why no legal test shows it
=====================================  ====================================================
aligner ``length[1]`` stuck at 0       acts only for a block exponent of 13 or more; the
                                       pre-shift rule bounds it at 12, and searches over
                                       inputs and tables reached 10
table ``port0_reading`` stuck at 1     both users of the read data take it exactly one
                                       cycle after a real read
sequencer ``credit_ok`` stuck at 1     moves the cycles in which ``cube_rd_ready`` is
                                       high, which the interface leaves free; a bank queue
                                       peaks at its depth of four, so no data changes
``withdrawn`` condition stuck at 0     needs a request to fall and rise within one core
                                       access of about 10 cycles; after a register reset
                                       the request stays low for at least 20 cycles
``respond`` stuck at 1 on response     the extra load is overwritten on the edge that
                                       raises the acknowledge
table ``csb0`` always selected         an idle SRAM repeats its last read or write with
                                       unchanged pins; shows only when a table write is
                                       cut by both resets, where the interface allows the
                                       write to be performed or not
``next_shift[0]`` inverted (seed 2)    toggles each idle cycle and is read after an even
                                       number of cycles
bank 7 clock gate on (seed 2)          the gate's enable covers every register update; a
                                       free clock changes only idle SRAM outputs
operand bank select (seed 2)           equivalent: in passes 2 to 6 the bank depends on the
                                       same position bits in both formulas
bank ``port0_reading`` reset (seed 2)  the SRAM-off term clears it before the logic reset
``transform_pointer[1]`` (seed 2)      toggles an even number of times before it is read
engine ``input_valid`` reset (seed 3)  its input is held at 0 in reset and its clock runs
                                       while it is 1
test-mode SRAM-off (seed 3)            acts only with ``test_mode`` at 1
aligner pair load (seed 3)             the extra load writes the value already held
=====================================  ====================================================
