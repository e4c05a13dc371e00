===============================
D3: figures of the documents
===============================

Nine figures of the specification, the interface description, the
verification plan, the design review and the README were checked against the
delivered RTL, the frozen RTL with ``eco/revision2/*.patch`` and
``eco/revision3/rtl.patch`` applied by ``eco/revision2/sources.py`` at commit
7539181. The simulations ran the simulator on a scratch copy of revision 3's
bench with probes added (access latency by kind, the bin completion
intervals, and, each core cycle of a load, the take, the source's valid and
the transform's write enable of all eight banks). The copy is not committed.
The run is numbered D3 because D1 and D2 are the ECO dry run and the
extraction record.

Register port
-------------

``csr`` and ``table_reset`` ran with seeds 1 to 3 at ``reg_clk`` 50 ns and
``core_clk`` from 50 ns to 12.5 ns, and with seeds 1 to 4 near the ratio of
1.5. The worst latency is the bench's count, from the cycle in which the
access is presented to the acknowledge cycle. A performed table write
presented in the cycle after the previous acknowledge is the slowest access.
Accesses presented around a reset are left out, because the interface counts
them from the end of the core reset.

============  =====  ==========  ==========  ===========  ==================
``core_clk``  ratio  ``STATUS``  table read  table write  ``ID``, ``CTRL``,
(ns)                 read                                 unmapped
============  =====  ==========  ==========  ===========  ==================
50            1.00   12          18          20           2
45            1.11   12          17          19           2
42            1.19   12          16          18           2
37.5          1.33   11          16          17           2
35            1.43   11          14          16           2
33.333        1.50   10          14          16           2
33.0          1.52   10          14          15           2
30            1.67   10          13          15           2
25            2.00   9           12          13           2
12.5          4.00   7           9           9            2
============  =====  ==========  ==========  ===========  ==================

.. code-block:: text

    PROBE latency table_write max 20 over 480 accesses          (50 ns)
    PROBE latency table_write max 16 over 480 accesses          (33.3333 ns)
    PROBE latency unmapped max 2 over 30 accesses

The interface gives at most 16 cycles from a ratio of 1.5 and 20 at any
ratio. 16 was still seen at 33.333 ns, so 1.5 is the boundary and not a
margin. In ``dpe_csr`` an address outside the map is answered in the cycle
after the request is seen, with ``csr_ack`` registered from ``start``, which
is 2 cycles in the bench's count.

Throughput
----------

``workload`` at 12.5 ns and at 10 ns gave the same intervals between bin
completions: 1,136 cycles for 251 of the 255 intervals, and 980, 1,077,
1,108 and 1,118 for the first four, while the transform catches up with the
frame's start. Their mean is the bench's figure.

Run D4 read the intervals bin by bin. 1,108, 1,077 and 1,118 cycles are
those of bins 1, 2 and 3, and 980 that of the frame's last bin, not of the
first four.

.. code-block:: text

    FIGURE bin_cycles 1135.0
    FIGURE frame_cycles 291741
    PROBE completion interval 1136: 251 bins

Load slot
---------

A cycle model of the load path was added to model/check_mapping.py as the
check ``load slot closing``. It steps ``dpe_reader``'s ready, window prefetch
and pipeline, ``dpe_seq``'s credits, ``dpe_xbar``'s load register and
``dpe_bank``'s queues against the transform's write schedule. Replayed on the
probes' write enables and source valid, it gave the closing delay of the RTL
for all 844 bins of the runs in which the reader was not held by a table
write, a ``TABLES_READY`` change or a reset (16 bins left out):

=====  ====  ===  ==  ===  ==
delay  9     10   11  12   13
=====  ====  ===  ==  ===  ==
bins   306   4    31  502  1
=====  ====  ===  ==  ===  ==

The 13 came from ``stalls`` at 10 ns, seed 2. With words back to back from
every start cycle the model gives 9 to 13. A search over the source's
spacing of the last words found 14 and no more: from word 116 with up to
three skipped ready cycles before each word, from word 120 with four and
from word 122 with eight (42 to 63 s each). CI's check runs from word 120 with
two skips (about a minute), which reaches 14. Its self-test uses the bank
mapping without the channel term, where four samples of a word share a bank
and the slot closes 15 or more cycles after the last word.

.. code-block:: text

    PASS load slot closing: longest port 0 hold 17 cycles, slot closes 9 to 14 cycles after the last word
    PASS self-test load slot closing detects a broken input: load start 0: the slot closes 15 cycles after the last word

Read only
---------

These were checked by reading the RTL and not by simulation. The table
write's hold invalidates the window word in ``dpe_reader``
(``window_invalid``), which is fetched again after the stale reads have
returned, so the next word can come six cycles later. ``STATUS`` is taken
into ``cross_rdata`` at one edge in ``dpe_csr_core``, from the ``idle``
register and the sticky register, whose sources are registered in the reader,
the unload and the sequencer. The recompressor sets bit 60 on ``k = 0`` of
every bin and bit 61 there when the slot's frame flag, bit 61 of the bin's
first word, is set. An access presented in the cycle in which ``reg_rst_n``
rises is served once the register domain's reset synchronizer releases. The
five-cycle word spacing inside a bin is the model's and the probes' (words
taken 4,823, 4,828 and 4,833 in ``workload``).

Not checked: the grade's and the derivative's netlists, whose cycle
behaviour is taken as revision 3's; the sweep of the six-cycle stall and the
two-cycle ``STATUS`` lag in simulation; source spacings beyond those of the
search above.
