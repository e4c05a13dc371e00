=========================================================
D4: erratum L1 after a register reset, and bin intervals
=========================================================

Two sentences of release 1.8's documents were checked by simulation at commit
06e8df8, on the frozen RTL (revision 1) and on the patched copies that
``make fix-sources``, ``rev3-sources``, ``rev4-sources`` and
``grade-sources`` write. The simulator ran a scratch bench of about 200 lines
for the first case and a copy of revision 4's bench with a probe in
``workload`` for the second. Neither is committed, and no committed test,
RTL or layout changed. Both sentences described something that the design
does not do, and in both cases the design meets the requirements, so only
the documents changed.

Register reset in mid-bin
-------------------------

The interface description said that after a register reset in mid-bin on
revisions 1 to 3 the source must offer no word until the tables are written
and ``TABLES_READY`` is set. The scratch bench ran this with ``core_clk`` at
12.5 ns and ``reg_clk`` at 50 ns: both resets, the ``workload`` tables,
``CTRL`` = 1, words 0 to 59 of the first bin back to back (all taken), a
register reset of 2, 3 or 4 ``reg_clk`` cycles, a write of table word 100
with a new value, a read of it and of ``STATUS``, then ``CTRL`` = 1 and words
60 to 127. Three further sequences followed the register reset in separate
runs.

===================================  ================================================  ===================
after the register reset             outcome                                           revisions
===================================  ================================================  ===================
the interface's old sentence: the    write acknowledged and dropped, word unchanged,   1, 2, 3 and 4
write with the source silent         ``STATUS`` 0x00000008, then the bin completes
                                     with the old tables (its 128 cube words equal
                                     the case's) and ``STATUS`` reads 0x00000009
``CTRL`` = 1, words 60 to 127, stop  ``IDLE`` after 52 ``STATUS`` reads, write         1, 2, 3 and 4
at the boundary, the usual sequence  performed, ``STATUS`` 0x00000001
core reset of 4 cycles, then the     ``IDLE`` at the first read, write performed,      1, 2, 3 and 4
usual sequence                       ``STATUS`` 0x00000001, no word out
words 60 to 127 with ``CTRL`` at 0,  revisions 1 to 3 hold word 60 until the run's     4 only
then the next bin's first word       time-out; revision 4 takes the bin, holds the
                                     next first word for 400 cycles, and ``IDLE``
                                     rises after 38 reads and the write is performed
===================================  ================================================  ===================

The reset lengths of 2 and 4 cycles gave the same outcomes on revisions 1
and 3 for the first three rows. The interface now gives the integration
notes' way round: set ``TABLES_READY`` again, let the bin complete and stop
the source at the next bin boundary before the usual sequence, or assert a
core reset.

Revision 4 drops the write of the first row as well, since the cut bin
waits for its remaining words and ``IDLE`` stays 0 meanwhile. The interface
asks nothing else of revision 4: its rule loads a cut bin to its end, which
needs the source to go on, as in the last row.

Intervals between bins
----------------------

The specification said that the bins of a back-to-back frame leave exactly
1,136 cycles apart, and run D3 gave 980, 1,077, 1,108 and 1,118 cycles as the
intervals of the first four bins. The probe recorded, for each bin of
``workload`` (256 bins offered back to back, both output streams free), the
cycle of its first and last ``cube_wr`` word and of its first and last
``cfar`` word, and the bench's completion cycle.

=====================  ==========================  ===========================
interval before bin    by first ``cube_wr`` word   by last word (completion)
=====================  ==========================  ===========================
1                      1,136                       1,108
2                      1,133                       1,077
3                      1,136                       1,118
4 to 254               1,136                       1,136
255, the frame's last  1,134                       980
=====================  ==========================  ===========================

.. code-block:: text

    PROBE bin 1 first-word 1136 last-word 1108 cfar-first 1136 cfar-last 1136 completion 1108
    PROBE bin 2 first-word 1133 last-word 1077 cfar-first 1136 cfar-last 1136 completion 1077
    PROBE bin 3 first-word 1136 last-word 1118 cfar-first 1133 cfar-last 1133 completion 1118
    PROBE bin 255 first-word 1134 last-word 980 cfar-first 1134 cfar-last 1134 completion 980
    FIGURE bin_cycles 1135.0
    FIGURE frame_cycles 291741

The printed lines were identical at 12.5 ns and at 10 ns, and on the RTL of
revisions 1 to 4 and of the grade. The bench passed on revisions 2 to 4 and
the grade; on revision 1 it failed its ``STATUS`` check after the frame,
because revision 1 has no ``INPUT_HELD`` and the bench is revision 4's. So
1,136 cycles holds once the four slots are full, the frame's last bin lowers
the mean more than the first ones, and every interval is inside the 1,152
cycles of the requirements. D3's four figures are those of bins 1 to 3 and of
the frame's last bin, not of the first four. The specification's section
100 MHz grade, the verification plan's section 100 MHz grade and design
review row H5 now say so.

Not checked
-----------

The intervals were read with free output streams and seed 1 only. The
scratch benches check no output word beyond the comparison named above, and
none of the sequences is in the committed bench. The grade's bench figure of
291,740 cycles a frame in the verification plan was not run again.
