=========================================
S2: whole sign-off run, balanced tree
=========================================

The layout of commit 5ed88ba (frozen RTL, balanced clock tree), built by
``make handoff`` in 2 minutes 46 seconds, was put through the whole sign-off
run with ``--record``, both modes at every corner, ten cores, 37 minutes.
Every check passed its own items. The verdict was still SIGNOFF FAIL,
because the two rows left in ``signoff/pending`` (clocks and record) no longer
covered a failure, and the command fails a row under which nothing fails.
Those rows are removed, so the open list is empty.

=====================  ===================================  ==================
figure                 S1                                   S2
=====================  ===================================  ==================
setup, ss, func        +0.803 ns                            +0.848 ns
hold, ff               +0.080 ns                            +0.074 ns
core_clk latency, ss   3.505 ns                             3.202 ns
skew, ss               0.647 ns                             0.430 ns
clock-pin slew, tt     261 ps, 51 pins over 150             76 ps, none over
port skew              0.170 ns                             0.185 ns
cell area              483,708 um2                          501,729 um2
utilization            50.2%                                50.6%
power, tt, workload    129.7 mW                             137.8 mW
IR drop                0.035%                               0.035% (0.64 mV)
DRC, LVS, routing      clean                                clean
=====================  ===================================  ==================

Lines of the report::

    PASS  clocks ... fail pending/*: nothing fails under the pending row
          dpe:clocks: remove the row
    PASS  drc          3 of 3 items passed, 2199 s
    FAIL  record       0 of 1 items passed, 0 s
            note: 16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dpe (not signed off): 28 passed; failed: clocks, record

The project's own checks on the same layout all passed: no unknown control
output after reset, all nine chains shift their length, insertion 3.326 ns
and skew 0.393 ns at ss by the clock check's own extraction (under the plan's
3.35 ns target), utilization 49.6% by the specification's count, and the ECO
dry run D1. The SRAM figures rest on typical-only views and are estimates.
The IR drop is fed at every met5 strap of the block's edge, as the
integration notes state, so the SoC grid's share of the 3% is not in it.
