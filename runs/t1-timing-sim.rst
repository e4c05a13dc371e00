======================================================
T1 to T4: timing simulation of the five final netlists
======================================================

The five final netlists of release 1.5 were simulated with their SDF at ss
(maximum values) and ff (minimum values) in the testbench of tb/timing, on
the hand-off sets as ``make handoff`` and its counterparts now write them.
The layouts are those of run R8, unchanged.

T1: first draft of the testbench
--------------------------------

All five netlists passed every test at ff. At ss every run failed on five
window errors, one at each core reset, and on nothing else:

.. code-block:: text

    TSIM ERROR cube_wr_data changed in 35 time steps from 81632.194 to 81633.019 ns, inside its window
      81632.124 to 81637.724 ns, from 0aec2fe8ef3a815f to 0000000000000000, cube_wr_valid 0, core domain in reset

The logic reset clears the registers of ``u_unload.u_cube_skid.out_data``
through ``RESET_B``, 14 buffers from ``u_core_rst.delayed_n[1]``, and the
port changes 0.07 to 0.90 ns inside the next window (dpe; 0.20 to 1.05 ns on
dpe_eco and dpe_fix, 0.06 to 0.43 ns on dpe_compact, 0.02 to 0.14 ns on
dpe_100). ``cube_wr_valid`` was low at that edge each time, so no receiver
takes the word. The interface description defines the data only while valid
is high, so the testbench now judges a data output in its window only at an
edge where its valid is high, and valid and ready at every edge.

The design review's finding D2 predicted that ``cube_wr_valid`` itself would
fall inside its window when the reset comes with a word on offer. The resets
test now asserts the core reset once while both streams offer a word. On
dpe at ss ``core_rst_n`` fell at 81,818.251 ns, both valids fell at
81,852.1 and 81,852.5 ns, 5.04 ns after the edge at 81,847.5 ns, and the next
window opened at 81,857.1 ns. The skid buffers drop their valids on the SRAM
deselect (``sram_off``), a timed path, one edge before the logic reset
arrives, so only data with valid low see the asynchronous clear.

T2: the harness on all ten
--------------------------

The ss runs passed. Every ff run failed the annotation check:

.. code-block:: text

    FAIL timing-sim-dpe-fast dpe fast: incomplete annotation: interconnect_applied 119959 of 120029
    FAIL timing-sim-dpe_100-fast dpe_100 fast: incomplete annotation: interconnect_applied 124822 of 124860

A bisection over the interconnect rows found the wires from the output
buffers to the output ports, 0.3 to 0.5 ps at ff, which the simulator does
not apply at a precision of 1 ps and does not name. At 100 fs, which holds
every value that the SDF writes, all 120,029 rows applied, so the hook sets
that precision for every module.

T3: all ten pass
----------------

==============  ========  =========  ============  ====================
configuration   ss        ff         violations    wall time (ss, ff)
==============  ========  =========  ============  ====================
dpe             PASS      PASS       0 (19, 6)     4.0 and 3.5 min
dpe_eco         PASS      PASS       0 (20, 5)     4.0 and 3.6 min
dpe_fix         PASS      PASS       0 (18, 5)     4.2 and 3.6 min
dpe_100         PASS      PASS       0 (20, 6)     4.3 and 3.5 min
dpe_compact     PASS      PASS       0 (18, 5)     4.1 and 3.4 min
==============  ========  =========  ============  ====================

Violations are those outside the synchronizers' first stages, with those at
them at ss and ff in parentheses. The ten ran side by side at one thread
each in 3 min 54 s and 36 CPU minutes, about 0.7 GB each (the wall times
are those of the second of two runs, which gave the same counts). The self-test then passed in a minute:

.. code-block:: text

    PASS timing-sim-self-test 9.0 ns: 200 setup violations, first at u_reader.s2_q_high[21]$_DFF_P_;
      worst ff hold path between core_clk registers, u_fft.u_xbar.load_data[10]$_DFFE_PP_/Q to
      u_fft.u_xbar.load_data[14]$_DFFE_PP_/SCD (slack 0.092 ns), with its 2 hold limits raised by 0.392 ns:
      934 hold violations; SDF without u_core_rst.delayed_n[0]$_DFF_P_ caught; a repeated select row with
      another value caught; unknown instance caught (incomplete annotation: cells_matched 41891 of 41892; ...)

Before it took its present form, the hold case raised nothing that the
tests reach: the worst hold path of all, ``csr_wdata[4]`` into
``u_csr.cross_wdata[4]`` (+0.050 ns at sign-off), ends at a register whose
clock gate pulses only while the register port holds ``csr_wdata`` (design
review D1), and the annotation case first passed for a wrong reason, since
the hook's pattern did not read the simulator's summary when that summary
carries a coverage clause. Both were corrected before run T3.

T4: a probe of design review D4
-------------------------------

Finding D4 holds that a core reset one to three cycles after the core
acknowledges a ``STATUS`` read can let ``u_csr.csr_rdata`` take
``cross_rdata`` as the repeated access reloads it, for a ``reg_clk`` phase
window of about 0.4 ns. A probe ran on an uncommitted copy of the testbench
with one test added: with a bin loading (so that ``IDLE`` reads 0 before
the reset and 1 after it), a ``STATUS`` read is presented, and a core reset
of four cycles is asserted at a ``core_clk`` edge 8 to 22 cycles after
``csr_req`` rises at the port, 72 times at each offset with ``reg_clk`` at
50.01 ns, so that its phase slips about 0.18 ns from one try to the next
and covers 13 ns at each offset. On the frozen netlist, 1,080 tries at ss
and 1,080 at ff gave no violation outside the synchronizers' first stages
(42 and 9 there) and no read other than a legal ``STATUS`` word. The probe
cannot show at the ports that a try met the window, so D4 stays open. The
probe is not part of the testbench, and ``make signoff`` does not run it.

Not run: seeds other than 1 through the harness. Seeds 2 to 5 ran on T1's
draft of the testbench outside the harness, with the same outcome.
