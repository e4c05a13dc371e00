================
DPE interface
================

This is what the DPE shows at its ports and registers. Formats of the words
and the arithmetic behind them are given in the specification
(doc/spec.rst). Every output is driven from a register, and every ready
input is registered through a skid buffer, so no combinational path runs
from an input port to an output port.

Ports
=====

======================  =====  ========  ==============================================
port                    dir    clock     function
======================  =====  ========  ==============================================
``core_clk``            in               core clock, 80 MHz (100 MHz grade), never
                                         slower than ``reg_clk``
``core_rst_n``          in               core reset, active low
``reg_clk``             in               register clock, 20 MHz
``reg_rst_n``           in               register reset, active low
``cube_rd_data[63:0]``  in     core_clk  cube word from cube memory
``cube_rd_valid``       in     core_clk  word offered
``cube_rd_ready``       out    core_clk  word taken when valid and ready are high
``cube_wr_data[63:0]``  out    core_clk  cube word to cube memory
``cube_wr_valid``       out    core_clk  word offered
``cube_wr_ready``       in     core_clk  word taken when valid and ready are high
``cfar_data[31:0]``     out    core_clk  magnitude sums of two Doppler bins
``cfar_bin_start``      out    core_clk  first word of a range bin
``cfar_frame_start``    out    core_clk  first word of a frame
``cfar_valid``          out    core_clk  word offered
``cfar_ready``          in     core_clk  word taken when valid and ready are high
``csr_req``             in     reg_clk   register access requested
``csr_write``           in     reg_clk   1 for a write
``csr_addr[15:0]``      in     reg_clk   word address
``csr_wdata[31:0]``     in     reg_clk   write data
``csr_ack``             out    reg_clk   access complete, for one cycle
``csr_rdata[31:0]``     out    reg_clk   read data in the acknowledge cycle, else 0
``scan_en``             in               scan shift enable
``test_mode``           in               test mode: reset synchronizers bypassed
``scan_in[8:0]``        in               scan chain inputs
``scan_out[8:0]``       out              scan chain outputs
======================  =====  ========  ==============================================

The 100 MHz grade and the compact derivative are built from revision 4 and
behave exactly as it does at the ports and registers, cycle by cycle, with the
same ``ID``. The grade differs only in the period of ``core_clk``.

In functional operation ``scan_en``, ``test_mode`` and ``scan_in`` are 0.
``scan_out`` then shows the last register of each chain and has no defined
value (the RTL ties it to 0, and the chains are stitched in the layout).

Streams
=======

The three streams follow the usual valid/ready rules. A source holds its data
and markers stable while valid is high and ready is low, and never drops valid
before the transfer. The DPE never offers a word on ``cube_wr_*`` or ``cfar_*``
that it withdraws later, and takes no word on ``cube_rd_*`` while its core
domain is in reset. Every stream carries whole range bins in order: 128 words
on ``cube_rd_*`` and ``cube_wr_*``, 64 on ``cfar_*``. A range bin's words
leave in Doppler order ``k = 0`` to 127 (two a word on ``cfar_*``).

The outputs of one range bin are a function of that range bin's 128 input
words and of the tables alone. The two output streams advance together: the
DPE offers the word of Doppler bin ``k`` on ``cube_wr_*`` and the word that
holds bin ``k`` on ``cfar_*`` from one internal read, so that back-pressure on
either stream stalls both. Ordering between the streams is otherwise free. With
both streams stalled, the DPE keeps accepting input until all four slots hold
a bin, and then holds ``cube_rd_ready`` low.

``cube_rd_ready`` is low while ``CTRL.TABLES_READY`` is 0 and the next word
would start a bin, while a table write is being performed, while no slot is
free for the next bin, and while the core domain is in reset. It is at most
high one cycle in four. A write of 0 to ``CTRL`` reaches it through two
synchronizer stages and its register, so a bin's first word can still be
taken at any ``core_clk`` edge up to and including the third after the
``reg_clk`` edge that writes ``CTRL``. That bin is then loaded to its end. In
revisions 1 to 3 it is low while ``TABLES_READY`` is 0 at any word of a bin
(erratum L1, section Registers).

Register port
=============

An access starts when the master raises ``csr_req`` with ``csr_write``,
``csr_addr`` and ``csr_wdata`` stable, and completes in the ``reg_clk`` cycle
in which ``csr_ack`` is high. The master holds all four signals until then.
``csr_ack`` is high for one cycle for each access, never while ``csr_req`` is
low, and never in the cycle right after another acknowledge. The master may
present the next access in the cycle after the acknowledge. ``csr_rdata``
holds the read data in the acknowledge cycle of a read, and is 0 in all other
cycles. An access to a register of the register domain takes at most four
cycles. An access to a core register or to the tables crosses into
``core_clk``. It completes at most 16 ``reg_clk`` cycles after it starts while
``core_clk`` runs at least 1.5 times as fast as ``reg_clk``, and at most 20 at
any allowed ratio, or after the core domain last leaves reset if that is
later. An access presented in the cycle after the previous acknowledge first
waits for that handshake to return to zero through both synchronizers, and a
performed table write adds its hold, check and write cycles (run D3). From
revision 3 on an access that the core acknowledged before a core reset
completes as it would without the reset, which can be while the core domain
is still in reset.

Addresses not in the table below read 0, ignore writes and are answered by
the register domain, within four cycles.

Registers
---------

==============  ============  ======  =================================================
address         name          domain  access
==============  ============  ======  =================================================
0x0000          ``ID``        reg     read only, 0x44504501 (revision 1),
                                      0x44504502 (revision 2),
                                      0x44504503 (revision 3),
                                      0x44504504 (revision 4)
0x0001          ``CTRL``      reg     read/write, reset 0
0x0002          ``STATUS``    core    read; write 1 to clear a sticky bit
0x1000-0x107F   ``TABLE``     core    read/write, table words 0 to 127
==============  ============  ======  =================================================

``CTRL``

====  ================  =====================================================
bit   name              function
====  ================  =====================================================
0     ``TABLES_READY``  1: the tables are valid, and input may be taken
31:1                    0
====  ================  =====================================================

``STATUS``

====  ================  ========================================================
bit   name              function
====  ================  ========================================================
0     ``IDLE``          1: no slot holds a bin, no word of a bin has been taken,
                        and both output streams are empty
1     ``INPUT_SAT``     sticky: an input word with exponent 10 to 15 was taken
2     ``OUTPUT_SAT``    sticky: an output mantissa or CFAR field was clamped
3     ``TABLE_DROP``    sticky: a table write arrived while not idle and was
                        dropped
4     ``MARKER_ERR``    sticky: a bin's first word lacked bit 60, or a later
                        word had it
5     ``INPUT_HELD``    revisions 2 to 4, sticky: a cube word was offered
                        while the load slot was not open; 0 in revision 1
31:6                    0
====  ================  ========================================================

A read returns ``STATUS`` as at one ``core_clk`` edge of the access. ``IDLE``
and each sticky bit follow the ports by at most two ``core_clk`` cycles.

Sticky bits are set by the core and cleared by a core reset or by writing 1
to them. Where a set and a clear of one bit meet in one cycle, the set wins.

``INPUT_HELD`` is set at every ``core_clk`` edge at which ``cube_rd_valid``
is high and the load slot is not open. The load slot is the slot of the ring
that the reader fills next. It is open while it is free or being loaded, and
not open while it holds a bin that is loaded, in transform, transformed or
being unloaded. The bin that is being loaded keeps the slot open until its
last sample has been written, a few cycles after its last word is taken, and
the next slot in ring order is the load slot from then on. A slot is freed
when the last Doppler bin of its bin has been read for unload, which can be
before the last output words have left the block.

Nothing else enters the rule. ``cube_rd_ready``, ``CTRL.TABLES_READY`` and
the hold of a table write do not: in a cycle in which ``TABLES_READY`` is 0 or
a table write holds the stream, a word offered sets the bit exactly when the
load slot is not open. A word offered while the core domain is in reset does
not set it. A ``STATUS`` write with bit 5 set clears it in the cycle in which
the write is performed in the core domain, unless the rule sets it in that
same cycle.

At the ports this means the following. A bin is in the block from the cycle
in which its first word is taken until its last word has been taken on both
output streams. The bit is never set by a word offered while three bins or
fewer are in the block. When four bins are in the block, all 128 words of the
newest have been taken and the oldest has offered no word on either output
stream, the load slot closes once the newest bin's last sample has been
written. That is 9 cycles after its last word is taken, and at most 14
cycles while the load queues are full (section Working banks of the
specification). A word offered from then on sets the bit. Between these two
cases the ports do not decide it. Back-pressure on either output
stream stalls both, so holding either one long enough fills the four slots.
Because the transform takes longer than loading, a source that offers words
back to back also fills all four slots, so the bit is then set with free
output streams as well. It shows output back-pressure only for a source that
offers a bin no faster than the transform takes one (see Throughput in the
specification).

``TABLE`` words are described in the specification. A table read is served at
any time, in a cycle when the reader does not read a window word. A table
write is performed only while ``STATUS.IDLE`` is 1. Before the check the core
holds ``cube_rd_ready`` low for two cycles, so that no word can be taken
between the check and the write. A table write that finds the core not idle is
acknowledged, dropped, and sets ``TABLE_DROP``. The usual sequence is: clear
``CTRL.TABLES_READY``, wait for ``STATUS.IDLE``, write the tables, set
``CTRL.TABLES_READY``. It may start at any time. A bin that is part-way through
its load when ``TABLES_READY`` falls is loaded to its end, input stops before
the next bin's first word, and ``IDLE`` rises once the bins in the block have
been transformed and unloaded.

In revisions 1 to 3 ``TABLES_READY`` = 0 also holds the rest of a bin that is
part-way through its load (erratum L1). ``IDLE`` then stays 0 until
``TABLES_READY`` is set again, and a table write is dropped. Software for
these revisions must stop the cube source at a bin boundary before it clears
``TABLES_READY``. A register reset in mid-bin clears ``TABLES_READY`` in the
same way. After one, software must either set ``TABLES_READY`` again, let the
bin complete and stop the source at the next bin boundary before it starts the
usual sequence, or assert a core reset, which drops every bin in the block.

Requests that meet
==================

==========================================  ============================================
case                                        outcome
==========================================  ============================================
table write while a bin is loaded,          dropped, ``TABLE_DROP`` set, acknowledged;
transformed or unloaded                     the stream is not stalled beyond six cycles
table write when a first cube word          the word is taken and the write is dropped
arrives in the same cycle
table read during a transform               served; the transform is not disturbed
register-domain access during a core        completes as usual
reset
core register or table access               completes after the core domain leaves reset,
presented during a core reset               performed once; a table write then finds the
                                            core idle, unless ``TABLES_READY`` is 1 and
                                            a cube word is taken before its check, in
                                            which case it is dropped and sets
                                            ``TABLE_DROP``
any access during a register reset          ``csr_ack`` stays low; the master must start
                                            again after the reset
register reset while a core access is       the core completes the access it has seen;
crossing                                    a write is performed once or not at all
core reset while a core access is           revisions 3 and 4: acknowledged once, and
crossing                                    performed after the reset if the core had
                                            not acknowledged it before (table below);
                                            revisions 1 and 2: performed after the reset,
                                            possibly a second time, and a read can
                                            return a word that is neither value
                                            (erratum D4)
write of ``CTRL`` while bins are in flight  bins already taken complete, and a bin
                                            part-way through its load is loaded to
                                            its end; ``TABLES_READY`` = 0 then holds
                                            the next bin's first word (revisions 1
                                            to 3: the rest of the bin is held too,
                                            erratum L1)
``cube_wr_ready`` and ``cfar_ready`` both   both streams hold their words; input stops
low                                         when all four slots hold a bin
==========================================  ============================================

A core reset that meets a crossing access has these outcomes. Whether the
core acknowledged the access before its domain entered reset depends on the
crossing's timing, so the ports do not decide which of two words a
``STATUS`` read returns.

==============  ==============================================  ==============================================
access          revisions 3 and 4                               revisions 1 and 2
==============  ==============================================  ==============================================
``STATUS``      performed once; returns ``STATUS`` as at the    performed once or twice; returns ``STATUS``
read            acknowledge before the reset if the core had    before or after the reset, or a word that is
                acknowledged it, and ``STATUS`` after the       neither when a ``reg_clk`` edge meets the
                reset otherwise                                 second answer (erratum D4, possible with a
                                                                core reset of minimum length)
``STATUS``      performed once, before or after the reset; the  performed once or twice; a second performance
write           reset clears the sticky bits either way         clears bits that are already clear
table read      returns the table word, which a core reset      the same
                does not change
table write     written after the reset if the core had not     written once more with the same word for each
                acknowledged it, and once more with the same    core reset that meets it; a write dropped
                word for each core reset that met it after      before the reset can be written by its next
                the write; one that the core acknowledged was   performance
                written once or dropped, and a dropped write
                stays dropped
==============  ==============================================  ==============================================

In every revision ``csr_ack`` comes once for each access. From revision 3 on it
comes as without the reset for an access that the core acknowledged before
the reset, which can be during the core reset, and after the core domain
leaves reset for any other.

Resets
======

==================  =====================  ===========================================
reset               minimum length         effect of this reset alone
==================  =====================  ===========================================
``core_rst_n``      4 ``core_clk`` cycles  all bins in the block are lost, ``STATUS``
                                           sticky bits clear, output streams drop
                                           valid, the reader waits for the next word
                                           with bit 61 set
``reg_rst_n``       2 ``reg_clk`` cycles   ``CTRL`` clears, so input stops before the
                                           next bin's first word (revisions 1 to 3:
                                           at once, erratum L1); ``csr_ack`` stays low
==================  =====================  ===========================================

Both clocks must run during either reset. ``cube_rd_ready``, ``cube_wr_valid``
and ``cfar_valid`` are low from the second ``core_clk`` edge after
``core_rst_n`` is sampled low until the core domain leaves reset, four edges
after ``core_rst_n`` is high again. A word may be taken in the two cycles
after ``core_rst_n`` falls, and is then lost. ``csr_ack`` is low from the
moment ``reg_rst_n`` falls until two ``reg_clk`` edges after it rises. An
access may be presented from the ``reg_clk`` cycle in which ``reg_rst_n``
rises, or in the first cycle after a core reset ends, and is served once the
domain has left reset.

Both resets must be asserted at power-up and after a scan test, each for at
least its minimum length, and ``reg_rst_n`` must fall no later than
``core_rst_n`` rises. From revision 3 on the core side's copy of the request and
its acknowledge have no reset, and become known only once the register reset
has cleared the register side's request.

A core reset ends every core access that the core has not yet acknowledged,
and the access is performed after the reset. From revision 3 on an access that
the core acknowledged before its domain entered reset keeps its acknowledge
and its read data through the reset, is not performed again, and completes
as it would without the reset. In revisions 1 and 2 the reset took such an
acknowledge back (section Requests that meet).
