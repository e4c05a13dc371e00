==================================================
T5: design review D4 in the timing simulation
==================================================

The crossing test of tb/timing was run alone on revision 2's final netlist
(``dpe_fix``) at ss and ff by ``make timing-sim-erratum``, and within the
standard runs on revision 3's three netlists (``dpe_rev3``, ``dpe_100`` and
``dpe_compact``). Each try takes one frame-start word without bin start and
with exponent 15, so that ``STATUS`` reads 0x00000012 before the core reset
and 0x00000001 after it, and reads ``STATUS`` across a core reset of four
cycles. The reset is asserted half a cycle after each ``core_clk`` edge from
the request's rise at the port to the acknowledge (28 cycles at ss, 29 at
ff), and ``reg_clk``'s edges at the registers lie 0 to 3 ns after
``core_clk``'s in steps of 0.01 ns. The runs are those of the working tree of
this change, with seed 1.

Revision 2
----------

Both corners show the hazard. A read that took ``cross_rdata`` as the
repeated access reloaded it returned a word that ``STATUS`` never held, and
the ``csr_rdata`` registers failed their setup checks:

.. code-block:: text

    TSIM ERROR crossing: STATUS read across a core reset at cycle 6, reg_clk 1.75 ns after core_clk, returned
      00000003, expected 00000012 or 00000001
    2424464175.5  u_csr.csr_rdata[0]$_DFF_PP0_  sky130_fd_sc_hd__sdfrtp_2  setup  302.0  93.8

======  ======  ======  =====  ================  ============  ==========  ======================  ===========
corner  tries   before  after  other words       phases (ns)   reset       ``csr_rdata`` setup     first stage
                                                               cycle       violations
======  ======  ======  =====  ================  ============  ==========  ======================  ===========
ss      8,428   5,916   2,437  75 (0x02, 0x03)   1.73 to 2.75  5 and 6     65 (bit 0: 10, bit 1:   216
                                                                           28, bit 4: 27)
ff      8,729   6,162   2,543  24 (0x03, 0x13)   0.49 to 0.77  7 and 11    14 (bit 0: 3, bit 1:    60
                                                                           5, bit 4: 6)
======  ======  ======  =====  ================  ============  ==========  ======================  ===========

Phases are ``reg_clk``'s edge after ``core_clk``'s at the registers, by the
mean arrivals of the SDF. At the ports the ``reg_clk`` edge lies 1.09 ns
later at ss and 0.42 ns later at ff. The reset cycle counts ``core_clk``
edges after the request's rise at the port, from 0.

The two words differ in bits 0, 1 and 4, and bit 1 reaches ``csr_rdata``
last. At ss bits 4 and 0 fail their setup checks between 1.73 and 1.99 ns,
and bit 1 between 2.48 and 2.75 ns. From 2.00 to 2.47 ns the master read
0x00000003 (bits 0 and 4 from after the reset, bit 1 from before it) with no
timing check failing, since each bit changed well away from the clock edge.
Only the check of the whole word finds these reads. Finding D4's window of
2.37 to 2.78 ns matches bit 1's span at ss. At ff the reads lie between
0.49 and 0.77 ns, outside D4's figure. A first sweep over the whole
``core_clk`` period in steps of 0.1 ns found reads and violations of this
kind only between 0 and 3.1 ns at both corners, which set the test's range.

Resets 6 to 9 cycles after the request at ss returned the word after the
reset for 164 of the 301 phases (resets 8 to 10 cycles after it, 52 phases
at ff). There the core had acknowledged the read and the reset took the
acknowledge back before ``u_ack_sync`` caught it, so the core performed the
read a second time. No phase gave the word after the reset for a later reset
than one that gave the word before it.

The two runs took 136 s (ss) and 119 s (ff), side by side, while other jobs
kept the machine at a load of about 20.

Revision 3
----------

``dpe_rev3``, ``dpe_100`` and ``dpe_compact`` passed the crossing test at
both corners in the twelve standard runs (``make timing-sim-runs``, 8 min
54 s side by side, every run passing). Every read returned one of the two
words, was acknowledged once, and no timing check failed outside the
synchronizers' first stages. For every phase, every reset later than one that
returned the word before the reset returned it too. The acknowledged reads
that revision 2 performed again now keep their answer:

==================  ============  ============  ============  ============
reset cycle         ``dpe_fix``   ``dpe_rev3``  ``dpe_fix``   ``dpe_rev3``
                    ss            ss            ff            ff
==================  ============  ============  ============  ============
0 to 4              301           301           301           301
5                   276           223           301           301
6                   164           0             301           301
7                   164           0             280           0
8 and 9             164           0             52            0
10                  0             0             52            0
11 and later        0             0             0             0
==================  ============  ============  ============  ============

The table gives the phases, of 301, at which the read returned the word after
the reset. A sweep over the whole period in steps of 0.1 ns on ``dpe_rev3``
(125 phases) and ``dpe_100`` (100 phases of its 10 ns period) at both
corners found no read other than the two words and no violation outside the
first stages.

Not checked
-----------

Only seed 1 was run, and the core reset is asserted at one phase in each
cycle. The simulator does not model metastability: a first stage that fails
its check takes the new value at once, so a late resolution at ``u_ack_sync``
or ``u_req_sync`` is not simulated. Phases above 3 ns were swept only once, in
steps of 0.1 ns. The SRAM keeps its typical delays at both corners, which
does not touch these paths.
