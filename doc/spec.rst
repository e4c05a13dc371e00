=====================================
DPE, Doppler processing engine
=====================================

The DPE takes range-processed radar cube data from cube memory, runs a
128-point Doppler FFT over the chirps of every range bin on four receive
channels, and returns two results: the complex spectra, written back to cube
memory in the input format, and a four-channel magnitude sum for the CFAR
block. Arithmetic is block floating point. Every sample is a 16-bit I/Q pair,
and each channel spectrum carries one block exponent that grows pass by pass.

The block is one flat level, ``dpe``, in sky130hd, with one instance on the
chip. It runs on ``core_clk`` at 80 MHz, and its register port runs on
``reg_clk`` at 20 MHz, asynchronous to ``core_clk``. The ports and registers
are specified in the interface description (doc/interface.rst), and
integration in the integration notes.

Units
=====

==========================  ===================================================================
unit                        function
==========================  ===================================================================
cube reader                 skid buffer on ``cube_rd_*``, unpacking, expansion to 16-bit I/Q,
                            window multiply, per-channel width for the first pre-shift,
                            scatter into the load slot
butterfly engines           radix-2 DIF butterflies with pre-shift, twiddle multiply and
                            rounding, and the running width of their results
block exponent unit         reduces the widths of both engines, chooses the next pre-shift and
                            keeps each channel's block exponent
bank interfaces (8)         one working SRAM each, with registered pins and a queue for load
                            and unload traffic on port 0
operand crossbar            routes engine reads and writes, load writes and unload reads
                            between units and banks
table interface             the ninth SRAM, with window reads, twiddle reads and register
                            port accesses
channel aligner             common exponent of the four channels, approximate magnitudes and
                            their sum, packed two bins a word on ``cfar_*``
recompressor                shared exponent and 7-bit mantissas of each Doppler bin, packed
                            on ``cube_wr_*``
sequencer                   slot ring, pass and channel counters, transform addresses, status
register port, crossings    request/acknowledge slave on ``reg_clk``, register map,
                            handshake and synchronizers into ``core_clk``
clock gates, resets         wrappers around kit cells
==========================  ===================================================================

The number of butterfly engines is the top-level parameter ``ENGINES``. The
bank mapping, twiddle sharing and issue order below are defined for two
engines, and two is the only count that meets the throughput requirement (see
Throughput), so the RTL accepts ``ENGINES = 2`` only and fails elaboration for
any other value.

Word formats
============

Cube words
----------

A cube word (``cube_rd_data`` and ``cube_wr_data``) holds one chirp of one
range bin for all four channels.

============  ============================================
bits          field
============  ============================================
63:62         reserved, ignored on input, 0 on output
61            frame start
60            bin start
59:56         shared exponent ``e``, unsigned
14c+13:14c+7  I mantissa of channel c (c = 0 to 3), signed
14c+6:14c     Q mantissa of channel c, signed
============  ============================================

A mantissa ``m`` is a 7-bit two's complement number (-64 to 63), and the
sample's value is ``m * 2^e``. A range bin is 128 words in chirp order. Bit 60
is set on its first word. Bit 61 is set, together with bit 60, on the first
word of the first range bin of a frame.

CFAR words
----------

A CFAR word (``cfar_data``) carries the magnitude sums of two Doppler bins:
bin ``2j`` in bits 15:0 and bin ``2j+1`` in bits 31:16, for ``j`` = 0 to 63.
Each 16-bit field is an unsigned mantissa ``n`` in bits 11:0 and an exponent
``f`` in bits 15:12, with value ``n * 2^f``. ``cfar_bin_start`` is high with
the word ``j = 0`` of every range bin, and ``cfar_frame_start`` with the word
``j = 0`` of a range bin that started a frame.

Arithmetic
==========

All shifts of signed numbers are arithmetic, so ``x >>> n`` rounds toward
minus infinity. Round half up means ``floor(v + 1/2)``.

Expansion
---------

The reader expands each mantissa to a 16-bit sample ``x = m * 2^e``. For
exponents 0 to 9 this is exact (63 x 2^9 = 32,256 and -64 x 2^9 = -32,768).
Exponents 10 to 15 are outside the legal range: the exact value is clamped to
-32,768 to 32,767, and the sticky status bit ``INPUT_SAT`` is set by every
word with such an exponent that is taken into a bin. Words dropped while the
reader waits for a frame start set no status bit.

Window
------

Window coefficient ``w[n]`` for chirp ``n`` is a 16-bit unsigned number with a
gain of ``w / 2^15`` (0x8000 is 1.0). Both components of every sample are
multiplied::

    y = clamp((x * w + 2^14) >>> 15, -32768, 32767)

The clamp acts only for coefficients above 0x8000, and sets no status bit.

Pre-shift and block exponent
----------------------------

The width of a 16-bit value ``x`` is the smallest ``n`` with
``-2^(n-1) <= x < 2^(n-1)`` (0 and -1 have width 1, 8191 has 14, -8192 has
14, 8192 has 15). The width of a block is the largest width among the I and Q
components of its 128 samples. A pass whose input block has width ``W`` uses
the pre-shift ``s = max(0, W - 14)``, so that every pre-shifted component lies
in -8,192 to 8,191. The input block of pass 0 is the windowed channel, and the
input block of pass ``p + 1`` is the output of pass ``p``.

Each channel's block exponent is ``E = s0 + s1 + ... + s6``, and it is at
most 12 for any input and table. Let ``m_p`` be the largest magnitude of a
complex sample in the input block of pass ``p``, so that ``m_0 <= 2^15.5``
after the window's clamp. Pre-shift and add or subtract give at most
``2 m_p 2^-s_p + 2.83``, since each arithmetic shift lowers a component by
less than 1. The twiddle multiply raises a magnitude by at most ``sqrt(2)``,
since the twiddle components are at most ``2^15``, plus 0.71 for its rounding,
so ``m_(p+1) <= 2 sqrt(2) m_p 2^-s_p + 4.71``. A pre-shift ``s_p >= 1``
needs a component of at least ``2^(12 + s_p)``. Without the rounding terms
this gives ``s0 + ... + s_p <= 3.5 + 1.5 p`` at every pass with a pre-shift,
so ``E <= 12.5``. With them, the bound evaluated over all 3^7 sequences of
pre-shifts admits none with ``E >= 13``. Block exponents 13 to 15 therefore
never occur. The output of pass 6, ``D``, then approximates the channel's DFT ``X`` as
``X[k] = D[bitrev7(k)] * 2^E``, where ``bitrev7`` reverses the 7 bits of the
index.

Butterflies
-----------

Pass ``p`` (0 to 6) has 64 butterflies ``b`` = 0 to 63 over the span
``h = 64 >> p``. Butterfly ``b`` is in group ``g = b / h`` at offset
``k = b mod h``, works on positions ``i0 = 2hg + k`` and ``i1 = i0 + h``, and
uses the twiddle index ``t = k * 2^p``::

    a  = x[i0] >>> s
    b  = x[i1] >>> s
    x[i0] = a + b
    d  = a - b
    x[i1].I = (d.I * C + d.Q * S + 2^14) >>> 15
    x[i1].Q = (d.Q * C - d.I * S + 2^14) >>> 15

``C`` and ``S`` are the signed halves of table word ``t`` (bits 31:16 and
15:0). In pass 0, butterfly ``b >= 32`` instead takes ``C = -S'`` and
``S = C'`` from word ``b - 32`` (``C'``, ``S'``), negated in 16 bits, because
``W^(k+32) = -j W^k`` and the twiddle port reads one word a cycle. With
``|d|`` at most 16,383 and ``|C|``, ``|S|`` at most 32,768, every result lies
within -32,766 to 32,766 for any table content, so no result wraps.

Output scale
------------

Spectra leave the block scaled by 1/4. For channel ``c`` with block exponent
``E_c``, the output value of a component ``D`` is ``v = D * 2^(E_c - 2)``.
The worst legal result, a full-scale complex tone (magnitude 32,768 on both
components of every chirp with a flat window), has components up to
128 x 32,768 x sqrt(2) / 4 = 1,482,910. The largest positive output, 63 x
2^15 = 2,064,384, holds it. The scale of 1/4 also keeps a component of 0.5
LSB of the input scale after the transform's coherent gain of 128, so weak
targets at input exponent 0 stay above the output's least significant bit.

Saturation of outputs can only follow from a twiddle table whose entries
exceed unit magnitude, where each pass may grow a block by four.

Recompressor
------------

Doppler bin ``k`` gives one cube word with the eight values ``v`` of its four
channels (I and Q). The output exponent ``e`` is the smallest in 0 to 15 for
which every ``m = floor(v / 2^e + 1/2)`` lies in -64 to 63. If none does,
``e = 15``, each ``m`` is clamped to -64 to 63, and ``OUTPUT_SAT`` is set. A
rounding carry (63.5 rounding to 64) thus moves the bin to the next exponent.
Bit 60 is set on Doppler bin ``k = 0`` of every range bin, and bit 61 on
``k = 0`` of a range bin whose first word had bit 61. Bits 63:62 are 0.

Channel aligner
---------------

For Doppler bin ``k``, each channel gives the approximate magnitude::

    A = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)

of its ``D`` components, with ``|-32768| = 32768``. With ``E_max`` the largest
of the four block exponents, the aligned sum is
``S = sum over c of (A_c >> (E_max - E_c))``, kept in 18 bits, and its value
in the output scale is ``u = S * 2^(E_max - 2)``. Pass 6 always takes twiddle
word 0, so ``|D|`` is at most 32,766 and ``S`` at most 131,064 for any table,
and 98,304 with the standard table. The
CFAR field's exponent ``f`` is the smallest in 0 to 15 for which
``n = floor(u / 2^f + 1/2)`` is at most 4,095. If none is, ``f = 15``,
``n = 4095``, and ``OUTPUT_SAT`` is set.

Memories
========

Working banks
-------------

Eight banks of one ``sky130_sram_1kbyte_1rw1r_32x256_8`` each hold the
working spectra, one complex sample a word (I in bits 31:16, Q in bits 15:0).
A bank address is ``{slot[1:0], channel[1:0], row[3:0]}``. Sample position
``i`` (bits ``i6`` to ``i0``) of channel ``c`` lies in bank::

    bank[2] = i5 ^ c0
    bank[1] = i6 ^ c1
    bank[0] = i6 ^ i5 ^ i4 ^ i3 ^ i2 ^ i1 ^ i0

at row ``i[4:1]``. In issue cycle ``q`` (0 to 31) of every pass, engine 0
takes butterfly ``q`` and engine 1 takes butterfly ``q + 32``. Their four
operands then lie in four different banks in every pass, and so do the four
channels of one position, which load and unload use. The reference model
checks both properties over all cases.

Port 1 (read only) of each bank carries transform reads. Port 0 carries
transform writes, load writes and unload reads. The transform has priority
on both ports. Load and unload requests wait in the bank's queue and are
served in cycles when the transform does not use port 0.

A bank serves a queued load write before any unload read, so only the
transform's writes hold the load back. In passes 2 to 6 each half of a pass
writes the same four banks in all of its 16 issue cycles, and the second half
of pass 6 runs on into the next channel's pass 0, whose first cycle writes one
of those banks again. A bank's port 0 is therefore held for at most 17
consecutive cycles. The load register stops while any queue counts three of
its four entries, and a count falls two cycles after the port takes the entry.
The last words of a bin (positions 96 to 127) place their samples in the four
banks of their parity, and no three positions in a row have the same parity,
so a hold stops the reader for at most five cycles. A bin's last word then
closes the load slot 9 cycles after it is taken while nothing holds the reader
(four channel cycles, the expansion and two window stages, the load register
and the close), and at most 14 cycles after it in all. The reference model
steps the reader, the credits and the queues against the write schedule of two
bins' transforms from every start cycle, and checks both bounds (run D3).

Slots
-----

The four slot regions form a ring. A slot is free, then loads one range bin,
is transformed, is unloaded, and is free again. Bins take the slots in ring
order, and loading, transform and unload each follow that order, so at most
one slot loads, one is transformed and one unloads at a time, and the fourth
holds a finished bin while an output stream is stalled.

Table SRAM
----------

The ninth SRAM holds the tables. Words 0 to 63 hold the twiddles ``W^t``, the
cosine in bits 31:16 and the sine in bits 15:0, signed Q1.15, so that
``W^t = (C - jS) / 2^15`` with ``C = round(2^15 cos(2 pi t / 128))`` and
``S = round(2^15 sin(2 pi t / 128))``, and +1.0 written as 0x7FFF. No entry is
then 0x8000, and the quarter-turn negation cannot wrap. Words 64 to 127 hold
the window, word ``64 + j`` with ``w[2j]`` in bits 31:16 and ``w[2j+1]`` in
bits 15:0. Words 128 to 255 are not used.

Port 1 reads one twiddle a cycle, shared by both engines. In passes 1 to 6
both engines take the same twiddle, because they work on the same offset in
different groups. Port 0 reads window words for the reader and serves the
register port's table accesses, the reader first.

Every read data bit of every SRAM is captured in a register placed at its
macro pin. The SRAMs return read data after the falling edge, so the read
takes two cycles from address to registered data. The registers that drive
macro address, data, mask and write-enable pins have no reset.

Sequencing
==========

Loading
-------

After a core reset the reader drops cube words until one with bit 61 set,
which is the first word of a bin and of a frame. From then on it takes exactly
128 words a bin. A bin's frame-start flag is bit 61 of its first word. A first
word without bit 60, or a later word with bit 60, sets ``MARKER_ERR`` and is
otherwise processed as usual. Bit 61 on a word other than a bin's first is
ignored. The reader takes at most one word every four cycles, because it
windows one complex sample a cycle. Inside a bin it takes one word every five
cycles while nothing holds it, 640 cycles a bin. It writes each windowed
sample to position ``n`` (the chirp) of its channel in the load
slot. ``cube_rd_ready`` is low while the next free slot is not available,
while ``CTRL.TABLES_READY`` is 0 and the next word would start a bin, and
while a table write is being performed. A bin that is part-way through its
load when ``TABLES_READY`` falls is therefore loaded to its end. The tables
cannot change under it, because a table write is performed only while the core
is idle, and no bin is in the block then.

Transform
---------

A loaded bin is transformed channel by channel, seven passes a channel. The
two engines issue one butterfly each a cycle, so a pass takes 32 issue
cycles. The pipeline from the pre-scaled input register to the result
register is four cycles: pre-shift and add/subtract, two multiply cycles,
rounding. The exponent loop takes at most six more cycles from the last
result of a pass to the first pre-scaled input of the next: per-engine width,
reduction over the engines, shift selection, and application at the engine
input. Operands of the next pass are read ahead, because reads do not depend
on the shift. The first pass of the next channel follows the last pass of the
previous channel without a gap, because its pre-shift is known from the load.

In the natural issue order a value is written at most 16 issue cycles later
in its pass than it is read in the next pass, which leaves 21 of the 42
cycles of a pass interval for the read and write latencies. The reference
model checks this distance for every pass.

Unload
------

The unload reads the four channels of Doppler bin ``k`` = 0 to 127 in order,
from position ``bitrev7(k)``, four different banks. Each such gather feeds
both the recompressor and the aligner, so the two output streams advance
together, and back-pressure on either stalls both. A bin is complete when its
last word has left on both streams.

Throughput
==========

=======================================  ======================================
quantity                                 value
=======================================  ======================================
issue cycles a pass, two engines         32
pass to pass within a channel            32 + 4 + 6 = 42 cycles
channel to channel                       32 cycles
transform of one range bin               4 x (6 x 42 + 32) + 4 = 1,140
requirement                              1,152 cycles a bin
frame of 256 bins                        256 x 1,140 + fill, under 4 ms
cube read stream                         128 words a bin, at most 1 in 4 cycles
cube write stream, CFAR stream           128 and 64 words a bin
=======================================  ======================================

With one engine a bin takes 4 x (6 x 74 + 64) + 4 = 2,036 cycles and a frame
6.5 ms. With three engines a pass still needs 22 issue cycles and the ten
cycles of pipeline and loop, so a bin takes 860 cycles against a
proportional 768, and the bank mapping does not hold. Two engines are used.

Clocks and resets
=================

``core_clk`` clocks every unit except the register port. ``reg_clk`` clocks
the register port and its side of the crossings.

Register accesses to core-side registers and the tables cross by a four-phase
request/acknowledge handshake with two-flop synchronizers. The command, address
and data are copied into crossing registers without reset before the request
rises, and stay unchanged until the acknowledge has fallen, so a reset of
either domain cannot change them while the other side samples them. The
response crosses back the same way. ``CTRL.TABLES_READY`` is a single bit and
crosses through a two-flop synchronizer. The core holds no other copy of
configuration, so a reset of either domain alone cannot leave two different
copies in use.

The reset ``reg_rst_n`` is asserted asynchronously and released through a
two-flop synchronizer. The core reset ``core_rst_n`` is sampled by a two-flop
synchronizer in both directions. Its synchronized assertion first deselects
every SRAM on a clock edge, and two cycles later asserts the reset of all other
core logic, so that no macro input changes near a clock edge and no logic that
feeds a macro pin is cleared while a macro is selected. Release follows the
same path. In ``test_mode`` both synchronizers are bypassed.

==================  =====================  ===========================================
reset               minimum length         effect of this reset alone
==================  =====================  ===========================================
``core_rst_n``      4 ``core_clk`` cycles  core logic returns to idle, all bins in the
                                           block are lost, sticky status bits clear,
                                           the reader waits for the next frame start
``reg_rst_n``       2 ``reg_clk`` cycles   ``CTRL`` clears, so input stops before
                                           the next bin's first word; a bin
                                           part-way through its load is loaded to
                                           its end, and bins already accepted
                                           complete
==================  =====================  ===========================================

Both clocks run during a reset. The core domain is in reset from the second
``core_clk`` edge after the edge that first samples ``core_rst_n`` low, until
the fourth edge after ``core_rst_n`` is high again. A core reset in mid-traffic leaves the output streams part-way
through a bin. Because the reader then waits for a frame start, both output
streams restart with a bin that carries the frame-start marker, so a receiver
never takes a later bin for an earlier one.

Test
====

Every register is a scan flop. Chains 0 to 7 hold the ``core_clk`` registers,
balanced to within one flop, and chain 8 holds the ``reg_clk`` registers and
shifts on ``reg_clk``. Clock gates use the kit's ``sdlclkp`` behind a wrapper,
with the test enable on ``scan_en``. The engines, banks, reader, aligner,
recompressor and register file gate their clocks when idle. In ``shift`` mode
``scan_en`` and ``test_mode`` are 1 and ``core_clk`` runs at 50 ns.

Size
====

The first synthesis of the full RTL with two engines gave 32,073 standard
cells (339,931 um2) and the nine SRAMs (run P1 in runs/). The plan's estimate
is 35,000. A third engine would add about 4,600 cells and come nearer that
figure by count, but it needs 860 cycles a bin against a proportional 768 and
the bank mapping does not hold for it, so ``ENGINES`` stays at 2 and the
estimate is corrected to the measured count.

RTL freeze
----------

The RTL is frozen at commit 9d5af78. Its synthesis at ss_100C_1v60 gives
32,169 standard cells with 340,776 um2 of cell area and the nine SRAMs
(32,158 without the buffers and tie cells that sign-off's size check leaves
out). After
freeze, every RTL change needs a reason from a report, a review or a failing
test.

Floorplan
=========

Utilization counts the standard cells and the nine SRAMs over the core area.
At 46% and an aspect of 2.5:1 the frozen RTL's core area is
(340,776 + 9 x 190,713) / 0.46 = 4.47 mm2, which gives a core of 3,341.90 by
1,338.24 um, from (10.12, 10.88) to (3,352.02, 1,349.12), inside a die of
3,362.14 by 1,360.00 um. This outline is frozen with the RTL. The SRAMs (479.78 by 397.5 um) stand in two rows along the long axis,
and no signal crosses one, so bank buses reach the spine through the gaps.

=============  ==========================================================  ===========
row            SRAMs, west to east                                         orientation
=============  ==========================================================  ===========
north          bank 0, bank 1, table SRAM at the centre, bank 2, bank 3    MX
south          bank 4, bank 5, central gap, bank 6, bank 7                 R0
=============  ==========================================================  ===========

Mirroring the north row puts port 1's read data of every bank (``dout1``,
``clk1``, ``addr1[0]``) on the face toward the spine. Each row keeps a
channel of at least 60 um to its die edge and at least 100 um between
neighbours, so that every pin faces logic and no row under 14 um is left
without taps. The south row's central gap (about 390 um) takes the ``cfar_*``,
``core_clk`` and ``core_rst_n`` pins and the aligner's output registers. The
spine between the rows is about 416 um high.

===================  ==========================================================
region               contents
===================  ==========================================================
spine centre         both engines, block exponent unit, crossbar, sequencer,
                     gather and unload stage
under the table      table interface
spine west end       cube reader and both cube skid buffers, next to ``cube_*``
spine east end       register port, crossings and the ``reg_clk`` domain
edge channels, gaps  each bank's port 0 registers and queue
===================  ==========================================================

Pins
----

=====  ==========================================================================
edge   pins
=====  ==========================================================================
west   ``cube_rd_*``, ``cube_wr_*``
south  ``cfar_*``, ``core_clk``, ``core_rst_n``, at the centre
east   ``csr_*``, ``reg_clk``, ``reg_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
=====  ==========================================================================

Signals route on met1 to met4. The power grid uses met1 rails, met4 vertical
straps and met5 horizontal straps, and the block's supply pins are its met5
straps. The SRAMs' met4 supply pins join met5 straps that cross every macro.

Timing budgets
--------------

=====================================  ===============================================
path                                   budget at ss_100C_1v60
=====================================  ===============================================
cube port to first register            12.5 - 5.6 - 0.4 = 6.5 ns less derates
CFAR output and ready                  12.5 - 4.4 - 0.4 = 7.7 ns less derates
register port                          50 - 20 - 0.4 = 29.6 ns less derates
SRAM read data to capture register     6.25 ns less the access time, typical view
                                       with 10% derate (an estimate)
bank to spine, west end to far banks   one cycle, registered at both ends
exponent loop                          three cycles to the shift, local to the spine
=====================================  ===============================================

The kit update that follows sign-off raises wire capacitance by 10% on li1 to
met2 and 6% on met3 and met4, which slows short logic paths more than the long
nets. The frozen design is therefore repaired to 0.3 ns of setup slack on
every path at the slow corner, with 10% margins on slew and capacitance and a
clock insertion target of 3.35 ns, so that the update closes by sizing and
buffering within its budget of 5% of instances.

Clock tree
==========

The clock trees are built by the project's own stage (flow/cts.tcl), which
places every tree cell by rule and then times the result to add pads. Tree
cells are clock buffers and clock inverters of drive 4 and more, none of them
in a family that the kit update bans. ``reg_clk`` gets a tree of the same kind
in the register port's corner.

Cost of the release 1.2 tree
----------------------------

Sign-off's power check of run R4 (the frozen design) gives 38.38 mW of clock
power out of 138.46 mW at tt_025C_1v80 on the workload. Grouped by the tree's
own cell names from that check's per-instance table:

=====================================  ======  =========  =====
part                                   cells   cell       mW
=====================================  ======  =========  =====
leaves                                 1,034   clkbuf_16  16.83
level inverters                        590     clkinv_16  12.39
terminal inverters                     289     clkinv_16  4.29
pads                                   424     clkinv_4,  3.19
                                               clkinv_8
feeds, tops, followers, trunk, the     123                1.68
17 gates and all of ``reg_clk``
total                                  2,460              38.38
=====================================  ======  =========  =====

That tree has 60,750 um2 of cells and 218.9 mm of routed clock wire for
7,800 sinks (registers, lockup latches and SRAM clock pins of both clocks). Its three faults are the sizes and the copies. A clkbuf_16 leaf
drives 7.5 sinks on average, where the typical corner's 150 ps limit on clock
pin slew allows about 30. Every branch, the free one and one behind each gate,
halves the whole of each region down to boxes of 25,000 um2, so a branch whose
registers lie in a small part of the spine still runs chains of clkinv_16
from the die centre across it, and most level wiring is laid once for each
branch. The pads then even out a tree that was balanced by structure and not
by load.

Where the registers are
-----------------------

The registers of each branch in the stitched layout, which the tree does not
move:

======================  =====  ==============================  ================  =======
branch                  sinks  regions                         spine x, 10 to    gate
                                                               90 % (um)         open
======================  =====  ==============================  ================  =======
free                    2,584  spine 1,857, north 272,         812 to 2,207      1.00
                               south 455
engine 0, engine 1      1,036  spine                           2,000 to 2,485    0.90
bank 0 to bank 7        2,751  spine 2,413, north 149,         705 to 2,694      0.85
                               south 189
recompressor            403    spine                           572 to 706        0.22
aligner                 384    spine 373, south 11             727 to 1,115      0.35
reader pipeline         246    spine                           966 to 1,447      0.55
gather                  153    spine                           717 to 912        0.11
reader word             86     spine                           10 to 1,468       0.11
register file           74     spine                           2,344 to 2,569    0.00
``reg_clk``             83     spine, east end                 2,580 to 3,190    n/a
======================  =====  ==============================  ================  =======

The last column is the share of cycles in which the branch's gate is open on
the workload, from the same power check. A bank's registers do not sit by
its SRAM. About 300 of each bank's 344 sit in the spine between the SRAM and
the crossbar at the centre, and the rest are its port 0 read data registers,
which stand at the SRAM's far face in the edge channel, 600 to 1,300 um away.

Structure
---------

=================  ==========================================================
part               rule
=================  ==========================================================
trunk              ``core_clk`` enters at the centre of the south edge; a
                   clkbuf_16 at the pin and clkinv_16 every 450 um run to the
                   hub at the centre of the spine; shared by every branch
gates              the 17 clock gates stand at the hub, as in release 1.2
branch roots       behind each gate, and for the free branch straight from
                   the hub, a clkinv_8 follower and a clkinv_16 top
fitted boxes       in each region a branch's tree spans only the box of that
                   branch's own sinks (the spine's full height where they
                   spread across it)
feeds              from the hub to each box's centre, through the nearest gap
                   between SRAMs for an edge channel, a clkinv_16 every 450 um
levels             the box is halved across its longer side until it is at
                   most 80,000 um2 and 400 um a side; each half that holds
                   sinks gets a chain of inverters from the node, clkinv_16
                   where a piece is longer than 200 um and clkinv_8 otherwise
terminals          a clkinv_16, or a clkinv_8 up to 100 fF, drives up to 8
                   leaves at their centroid
leaves             a cluster of at most 32 sinks within 150 um and 120 fF
                   (pins and an estimate of its wire); clkbuf_8 up to 65 fF,
                   clkbuf_16 above, and clkbuf_16 for any cluster with an
                   SRAM clock pin
spare room         the leaf of the free sink nearest each spare register, for
                   the 137 registers within 250 um of one, keeps room for that
                   register and its wire within 115 fF, so that a fix can
                   clock the register from it within 150 ps at the typical
                   corner
parity             an even count of inverters below the hub; a clkbuf_16 at
                   the head of a feed, or of the first level where there is
                   no feed, turns the count without adding a stage
pads               pairs of clkinv_4 and clkinv_8 (0.24 ns at ss) ahead of any
                   tree cell whose sinks are all earlier than the latest sink
                   by more than a pair and 0.15 ns, in three timed rounds
=================  ==========================================================

The gates stay at the hub. A bank's gate cannot stand by both of its groups of
registers, and at the hub every feed and level below it is gated, so a branch
pays for its wiring only in the cycles that it runs. Moving the compact
branches' gates (engines, recompressor, gather, register file) to their own
boxes would save the feed from the hub, which is gated already, and leave the
trunk as the only shared part in either case. Each gate's enable path is the
one that release 1.2 met, and the lockup latches between chains keep their
place.

Fitted boxes are the main change. A branch now halves only the area where its
registers are: the free branch four times in the spine, two or three times
in each edge channel, the gated branches at most twice, and five of the
banks' boxes not at all. No branch crosses the spine to reach nothing. The
paths differ more in length than those of one common box, and the pads make
up the difference where it exceeds a pair and the margin.

The SRAM clock pins (``clk0`` and ``clk1`` of each bank on the bank's branch,
those of the table SRAM on the free branch) join a leaf of their branch and
do not stretch the box. Their pin lies on the macro's edge and the wire to it
runs along the macro, so their leaf is always a clkbuf_16. Half of them lie
outside their branch's box and get a leaf of their own, at about 0.013 mW
each.

Clock nets route on met3 and met4 from the first cell of the tree to the last
level (the tree's route layers in flow/settings.tcl), with default width and
spacing. Leaf nets reach the pins on met1 and met2.

Budgets at ss
-------------

The late arrival at ss_100C_1v60 with the 5% derate, from the stage's own
timing on placement estimates of run S9, on the longest path (bank 7's read
data registers at the spine's east end):

=============================================  ========
stage                                          ns
=============================================  ========
pin buffer and two trunk inverters             0.85
clock gate (sdlclkp_4)                         0.44
follower and top                               0.29
feed, a parity buffer and an inverter          0.51
two level inverters                            0.39
terminal inverter                              0.35
leaf buffer and its net                        0.34
latest sink                                    3.17
=============================================  ========

On release 1.2 the routed value came out 4% above that estimate, so the
latest register was expected at 3.30 ns late with the derate, under the 3.5 ns
limit, and at 3.14 ns midway between early and late, under the 3.35 ns
target. The routed layout of run S9 gives 3.247 ns late and 3.093 ns midway
(3.316 and 3.158 ns with the kit update, run S10). The pads stop 0.15 ns short
of the latest sink at the tree stage, and a subtree up to a pair plus that
margin early keeps no pad. After routing, padded sinks come out earliest and
the arrivals at ss spread over 0.464 ns midway (0.479 ns with the kit update),
against the 0.7 ns limit. Sign-off's port check gives 0.22 ns against its
0.5 ns. A leaf's 120 fF on a clkbuf_16 gives about 0.14 ns of slew at the
typical corner and 0.3 ns at ss, inside the 150 ps and 0.45 ns limits (run
S9: 125 ps and 0.265 ns). Hold at ff is repaired on the new skew by the
flow's usual repair, with 73 hold buffers for release 1.2's 45.

Expected power
--------------

The flow's estimate (flow/clock_power.tcl) times the tree at tt_025C_1v80 on
placement parasitics, with each gate open for its share of the workload from
the table above. On release 1.2's layout it gives 38.30 mW against sign-off's
38.38, and on the routed trials 21.48 mW against 21.55 (run C1) and 17.64 mW
against 17.57 (run C2). On the layout of run S9:

=====================  ======  ==============
part                   cells   estimate (mW)
=====================  ======  ==============
leaves                 516     10.44
level inverters        106     2.24
feeds                  66      1.77
terminal inverters     103     2.00
pads                   162     0.79
trunk, tops,           84      0.68
followers, gates,
``reg_clk``
total                  1,037   17.92
=====================  ======  ==============

Of the leaves' 10.44 mW about 3.4 mW charges the sinks' own clock pins and
2.5 mW the leaf wires, which no tree avoids. The room kept for spare
registers costs about 0.5 mW of it. With the kit update's capacitance the
same tree is estimated at 18.38 mW. The release goal is 19.2 mW.

Spare cells
===========

Spare cells let a functional fix after the base layers are made be done in
metal alone. They are placed in modules of ten cells, spread over every
standard-cell region of the floorplan, fixed before the global placement of
the logic and tied off. A fix cuts a module's input from its tie net and wires
the cells into the design on met1 to met4. The RTL is unchanged by them.

Module
------

The mix follows the fixes that a metal-only change is likely to need in this
design: a missing term in a control path or an enable, a 2:1 mux on a data
bit, a status or pipeline register, a repeater for a long net, and a clock
buffer for a branch of the tree. Every cell but the tie has drive 2 or more,
so that a spare can drive the route back to a path that lies up to twice the
module spacing away. No cell is of a family that the kit update bans.

=================================  =====  =============================================
cell                               count  use
=================================  =====  =============================================
``sky130_fd_sc_hd__sdfrtp_2``      1      status or pipeline register, with scan input
                                          and asynchronous reset like the block's own
``sky130_fd_sc_hd__mux2_2``        1      2:1 mux on a data bit
``sky130_fd_sc_hd__nand2_2``       1      control gate, and with the inverter any
``sky130_fd_sc_hd__nor2_2``        1      two-input function
``sky130_fd_sc_hd__a21oi_2``       1      a term added to or taken from an enable in one
``sky130_fd_sc_hd__o21ai_2``       1      cell
``sky130_fd_sc_hd__inv_4``         1      inverter and buffer for a long net
``sky130_fd_sc_hd__buf_4``         1
``sky130_fd_sc_hd__clkbuf_4``      1      clock buffer for a gated branch or a split leaf
``sky130_fd_sc_hd__conb_1``        1      the module's tie pair (``HI`` and ``LO``)
=================================  =====  =============================================

A module is 36.34 um of cells, 98.8 um2, placed as two strips in adjacent
rows between taps around its centre. The tie cell keeps one free site on each
side, because ``conb_1`` beside some cells breaks a poly rule (npc.2).

The mix has no clock gate. A fix to when a unit's clock runs changes the
enable of that unit's existing gate with the module's gates, and a new gated
branch would need a new gate in the base layers. A leaf split with the
module's ``clkbuf_4`` delays its sinks by 0.3 to 0.5 ns at ss_100C_1v60, so a
split leaf must not feed a register of a port path unless the fix rebalances
it.

Ties
----

Every input of the module's cells is on the ``LO`` output of its own tie
cell, so that a fix cuts one input free without touching another module.
``HI`` is left open for a fix that needs a constant 1. Outputs are left open.
The register's clock, reset, scan enable, scan input and data are all on
``LO``: it is held in reset with ``Q`` at 0, receives no clock and is in no
scan chain.

The register is kept out of the clock tree and the chains on purpose. The
tree was built to an insertion target of 3.35 ns. With the spare registers
on the clock before the tree was built, the tree grew branches into the edge
channels, where no other register lies. Its latest register arrived at
3.62 ns against 3.50 ns with the registers tied off (late arrival with the
derate), and setup slack fell from 1.43 to 0.94 ns (runs P2 and P3 in
runs/). A fix that uses a spare register
connects its clock in metal to a leaf net of the right clock and gating group
(the free branch of ``core_clk`` for a status register, a unit's gated branch
for a register of that unit), and its reset to the domain's reset net. Leaves
lie where registers are, and the free branch of ``core_clk`` lies mostly in
the spine. In the layout of run S6 a leaf of that branch lies within 150 um
of 115 of the 190 modules and up to 1,155 um from the others, a leaf of any
``core_clk`` branch within 150 um of 154 modules and at most 494 um away, and
a ``reg_clk`` leaf within 150 um of 7 modules only. That clock route is the
cost of a fix far from its clock. The hand-off list of spares gives, for
every module, the nearest leaf of the free ``core_clk`` branch, of the free
``reg_clk`` branch and of any ``core_clk`` branch, with its distance. The added sink is checked by the fix's own sign-off for skew and
slew. A spare register used by a fix stays out of the chains unless the fix
also splices it into one in metal, so such a register is not tested by scan,
and the fix's record says so.

Number and spacing
------------------

The standard-cell regions are the rectangles in which consecutive rows have
the same free spans, found from the rows, which stop at the macro halos. With
this floorplan they are the two edge channels, the spine between the SRAM
rows, the west and east ends of each SRAM row, and the gaps between SRAMs,
four in the north row and three in the south row. The ``reg_clk`` domain lies
in the east end of the spine, which the modules of the spine east of bank 2
cover. The row ends and gaps hold few cells (port 0 registers and bank queues
in the gaps), but a fix to a bank's port 0 lands there, so they keep the same
distance.

The figure held is the distance, along x plus y, from any point of any
standard-cell row to the centre of the nearest module. It is at most 150 um,
and at most 100 um in the spine between the west edge of bank 1 and the east
edge of bank 2, where the engines, the exponent unit, the crossbar, the gather
and the aligner lie and most fixes will land. Taps and the tie cell's free
sites move a module's cells off its planned centre, so the grid is planned
for ``D`` 3 um shorter than those figures, and the stage fails if any
module's centre lands more than 3 um from its planned place. A region of
width ``w`` and height ``h`` gets ``ny = ceil(h / D)`` rows of modules and
``nx = ceil(w / (2 D - h / ny))`` columns, with a module at the centre of each
of the ``nx`` by ``ny`` cells, so that no point is further than
``(w / nx + h / ny) / 2 <= D`` from a planned centre. At 150 um a fix may add
up to 300 um of met2 and met3 route, about 58 fF with a pin. By the slow
Liberty at an input slew of 0.22 ns that costs about 0.3 ns more than a short
load on ``nand2_2``, ``mux2_2`` and ``sdfrtp_2``, and about 0.7 ns on
``nor2_2``, ``a21oi_2`` and ``o21ai_2``. The worst setup slack of the frozen
layout is 1.44 ns at ss_100C_1v60 (run S6), so most paths take such a
detour. A fix on a path with less slack splits the
return route with the module's ``buf_4`` or ``inv_4``, and its own timing run
decides.

===============================  ===================  ====  =======  ===============
region                           size (um)            D     modules  planned reach
===============================  ===================  ====  =======  ===============
north edge channel               3,341.9 x 59.8       147   15       141.3 um
south edge channel               3,341.9 x 54.4       147   14       146.6 um
spine, west of bank 1            794.0 x 405.3        147   15       146.9 um
spine, bank 1 to bank 2          1,753.5 x 405.3      97    80       95.3 um
spine, east of bank 2            794.4 x 405.3        147   15       147.0 um
west and east ends, both rows    151.8 x 408 to 411   147   12       144.6 um
gaps, north row (4)              147.2 x 408.0        147   12       141.6 um
gaps, south row (3)              344 to 391 x 410.7   147   27       133.5 um
total                                                       190      147.0 um
===============================  ===================  ====  =======  ===============

The 190 modules add 1,900 cells and 18,781 um2, 0.42 points of utilization
inside the frozen outline. The outline and its die area are unchanged. The
sign-off goal of the kit update's change budget counts the spares in its base
like every other placed cell, which adds 95 changes to the allowance for cells
that never change, so the ECO's change count also gives the share of the
placed cells without the spares, and both must stay within 5%.

Flow
----

A stage after the power grid finds the regions, places every module's cells
at the free sites nearest its centre, avoiding taps, and fixes them. Every
spare instance and tie net is named ``spare_`` followed by the module number
and the cell's role (``spare_m017_nand2``, ``spare_m017_lo``), so that checks,
the ECO stage and the hand-off list find them. Global placement then places the logic around
them. Spares are marked do-not-touch, so that repair never resizes, buffers,
moves or removes them. They have no clock pin on a clock net, so the tree
does not see them, and the chain stitching leaves them out by their prefix.
Fill and decap cells fill around them, and the router routes their tie nets
like any other. The ECO stage of the kit update keeps them as they are.
Timing reports list the 190 spare clock pins as unclocked, and the flow's
constraint check accepts exactly those.

Kit update
==========

The late kit update bans the a2111 and o2111 families, every drive-1 clock
buffer and clock inverter, and dlygate4sd1, and raises wire capacitance per
unit length by 10% on li1 to met2 and by 6% on met3 and met4. It is taken as
an ECO on the signed-off routed database, whose RTL, constraints and flow
scripts stay as they are.

Updated kit
-----------

A script derives the updated kit from the installed one: the Liberty files of
the three corners without the 22 cells of the banned families, the layer RC
that the flow's estimates use with the capacitance of each layer scaled, and
the min, nom and max extraction rules with the coupling and fringe capacitance
of every table of those layers scaled. The script fails on a kit file that
does not read as it expects, and it prints one scaled figure of the layer RC
and one of the rules beside its source value and factor.

ECO stage
---------

The stage works on a copy of the frozen routed database. It extracts the
layout with the scaled rules and times both modes at ss_100C_1v60 and
ff_n40C_1v95 with the updated Liberty. Banned cells are swapped for legal cells
of the same function and at least the same drive. Slew, load, setup and hold
are then repaired by sizing and buffering, to the constraints' own limits with
0.05 ns of setup and 0.03 ns of hold margin. Only new and resized cells are
legalized, after fill and decap cells within 10 um of them are cleared, and the
nets on them are routed again. Antennas are checked and repaired, the gaps are
filled, and the flow's own last stages write the netlist, the scaled SPEF, the
GDS and the views. Every step runs with a fixed thread count and saves a
database.

Change budget
-------------

The counting base is the frozen layout's placed standard cells, without fill,
tap and decap cells and without the SRAMs (41,943 in run S3). A change is a
cell added, removed, resized or moved, and at most 5% of the base may change
(2,097 cells). The ECO must leave no cell of a banned family anywhere, clock
tree included, and must meet every target of this specification on the scaled
extraction with the updated Liberty. Ports, pins and their order, the outline,
the logic apart from sizing and buffering, the clock tree and the place of
every cell of the frozen layout are kept.

Revision 2
==========

Revision 2 reads ``ID`` as 0x44504502 and adds the sticky status bit
``INPUT_HELD`` (``STATUS`` bit 5), as the interface description states. It
is made in metal alone on the routed layout of the kit update (run S10 in
release 1.3, S7 in release 1.2):
spare cells are wired into the design, and every cell, fill included, keeps
its place. The RTL of revision 2 is the frozen RTL with a patch
(eco/revision2/rtl.patch). The sequencer's ``load_open`` output carries the
load slot's state, and ``dpe_csr_core`` takes it with ``cube_rd_valid`` and
widens its sticky bits to five. The edit list (eco/revision2/edits.tcl) maps
that change onto the netlist. It finds cells and nets by query from named
registers, ports and spare modules, and two nets by name, and the stage stops
if a cell it finds does not have the expected function (at any drive, since
repair sizes them anew on every base) or a net is not what the table below
says. Equivalence with the patched RTL is proved on the result.

Function in the netlist
-----------------------

``ID`` bit 0 of revision 1 is the OR of the ``ID`` read term and the ``CTRL``
read term, made by an ``o21ai`` whose ``B1`` input carries the inverted
``ID`` decode. That input moves to a constant 1, so the ``ID`` term drops out.
Bit 1 becomes a ``mux2`` that passes the response term of revision 1 while
the inverted ``ID`` read net (which drives the seven other bits of revision 1
that read 1) is high and a constant 1 otherwise, which is their OR.

``INPUT_HELD`` is one register with this next state, where a set wins over a
clear:

::

   set_n  = o21ai(slot_a, slot_b, valid)         not (valid and load slot not open)
   clear_n = nand2(strobe, data5)                 not (STATUS write with bit 5 set)
   keep_n = a21oi(held, clear_n, 0)               not (held and not cleared)
   next   = o21ai(set_n, 0, keep_n)               set or (held and not cleared)

The ``STATUS`` response of the crossing takes it in bit 5 through a ``mux2``
whose select, a ``nor2`` of the inverted response enable and the table-access
flag, is high when a ``STATUS`` read is answered. The response bit of
revision 1 passes otherwise, so table reads and the hold of the response
register are unchanged.

============================  ================================  ==================================================
signal                        net in run S10                    found from
============================  ================================  ==================================================
``ID`` decode, inverted       ``_22810_``                       ``B1`` of the ``o21ai`` on ``A1`` of the cell
                                                                that drives ``u_csr.csr_rdata[0]/D``
``ID`` read, inverted         ``_22828_``                       ``B1`` of the cell that drives
                                                                ``u_csr.csr_rdata[8]/D``
bit 1 response term           ``_22820_``                       ``D`` of ``u_csr.csr_rdata[1]``
load slot not open            ``_26058_``, ``_26059_``          by name; an ``o31ai`` and an ``o22ai`` whose
                                                                OR the stage proves equal to that state for all
                                                                2^14 values of the slot states and the load
                                                                pointer before it edits
``cube_rd_valid``             ``net5750``                       of the nets that carry the port upright
                                                                through its buffers and inverters, the one
                                                                whose driver stands nearest module 97
``STATUS`` write strobe       ``_22896_``                       the clear term of ``u_csr_core.sticky[1]``
write data bit 5              ``u_csr_core.command_data[5]``    ``Q`` of that register
response enable, inverted     ``net4133``                       ``B1`` of the ``a32o`` that drives
                                                                ``u_csr_core.cross_rdata[5]/D``
table access                  ``net8199``                       ``A2`` of that ``a32o``
bit 5 response term           ``_22869_``                       ``D`` of ``u_csr_core.cross_rdata[5]``
clock                         ``core_clk_leaf_307``             ``CLK`` of ``u_csr_core.sticky[4]``
reset                         ``net5291``                       ``RESET_B`` of ``u_csr_core.sticky[4]``
scan enable                   ``scan_en_tree_2_2_0_1_1_1``      ``SCE`` of ``u_csr_core.sticky[4]``
scan link                     ``u_fft.u_xbar.read_data[235]``   of the links between two registers on the
                                                                sticky bits' clock net in the core chains
                                                                with the fewest registers, the one where the
                                                                new register costs the least detour
============================  ================================  ==================================================

Spare cells
-----------

Each cell comes from the module nearest to the signals that it joins. The
register of module 139 lies 10 to 30 um from the sticky bits and their clock
leaf, so that module takes the register and its logic. The set term sits in
module 97, 50 um from the sequencer's gates and on the route of ``cube_rd_valid``, and reaches the
register over 1.1 mm through two ``buf_4`` repeaters. A single ``o21ai_2``
on that route gave 6.1 ns of slew and 0.35 pF against its 0.08 pF limit (run
F1). Write data bit 5 drives three loads already, and a branch of 280 um to
module 139 put its slew at 1.387 ns against the 1.35 ns limit of the
constraints (run F1), so a ``buf_4`` beside its register takes that branch.
The scan link's register drives three loads of its own, and the 230 um to
module 139 gave 1.42 ns of slew on the new base, so the ``buf_4`` of module
106, 45 um from it, drives the scan input.

======  =================  ==============================================  ==========================
module  centre (um)        cells                                           function
======  =================  ==============================================  ==========================
152     (2640, 812)        ``mux2_2``; ``conb_1`` ``HI``                   ``ID`` bits 1 and 0
97      (1191, 676)        ``o21ai_2``, ``buf_4``                          set term, first repeater
106     (2164, 679)        ``buf_4``                                       scan input
117     (1629, 758)        ``buf_4``                                       second repeater
141     (2500, 839)        ``buf_4``                                       write data bit 5
139     (2281, 839)        ``sdfrtp_2``, ``nand2_2``, ``a21oi_2``,         ``INPUT_HELD`` register,
                           ``o21ai_2``, ``nor2_2``, ``mux2_2``             its next state and read
======  =================  ==============================================  ==========================

Twelve cells and one ``HI`` output are used. 26 inputs are cut from their
module's ``LO`` net. ``B1`` of the ``a21oi_2`` and ``A2`` of the ``o21ai_2``
in module 139 stay on it as the constant 0 of the equations above. The used
cells are taken off the hand-off list of spares.

Clock, reset and scan
---------------------

The register is clocked by ``core_clk_leaf_307``, the ``clkbuf_8`` leaf of the
free ``core_clk`` branch that clocks sticky bits 1 to 4 and the ready
synchronizer. It is the leaf of the free sink nearest module 139, so the tree
keeps room on it (section Clock tree). The leaf gets a ninth sink and 7 um of
wire, and the register's clock arrives within 1 ps of sticky bit 4's at ss.
Its reset is ``net5291``, the core domain's reset after the synchronizer that
also resets those bits and the crossing's state machine, so a core reset
clears ``INPUT_HELD`` like the other sticky bits.

The register joins scan chain 3 between ``u_fft.u_xbar.read_data[235]`` and
``u_fft.u_xbar.read_data[224]``, both on the free ``core_clk`` branch, about
230 um away. Chains 0, 1, 3, 4 and 6 have 960 registers and the others 961,
and that link costs the least detour of those chains' links on the free
branch. Chain 3 grows to 961, so chains 0 to 7 stay within one register of
each other. The shift path's hold slack at ff_n40C_1v95 is 0.577 ns into the
register and 0.217 ns out of it (run S11), so the splice needs no delay. The
register, its next-state logic and its read mux are then tested by scan like
the rest of the core. The scan shift check and the fix's chain table include
it.

Routing
-------

34 nets change: 13 are new, 10 lose a pin (the six modules' tie nets,
``_22810_``, ``_22820_``, ``_22869_`` and the chain 3 link), and 11 only gain
a pin. A net that loses a pin is routed again whole. One that only gains a pin
keeps its wires, and the router adds a branch, but it may still rework part
of such a net: in run F2 it laid 69 of the 112 route statements of the
table-access flag (which has no met4) anew. The routing runs in a scratch
database read from the start DEF, in which every other net is held as
special wiring, and the changed nets are then spliced into the start DEF. New
wires stay on met1 to met3. The router sees met4 only where the nets that
gain a pin and have met4 wires keep their 16 met4 shapes, and obstructions
cover the rest of met4, so via3, met4, via4 and met5 keep their shapes.

The fix adds 2.9 mm of wire: 1.4 mm on the set term (545 um and 870 um behind
the repeaters), 298 um on the scan input, 254 um for write data bit 5, 250 um
on the register's output, 101 um on the ``STATUS`` response bit and under
100 um on each other net (run S11).

Timing at ss_100C_1v60 with the updated kit, on the extraction of run S11:

===============================================  ============  ==============
path                                              setup slack   hold slack at
                                                  (ns)          ff (ns)
===============================================  ============  ==============
``cube_rd_valid`` to ``INPUT_HELD``               2.146
worst ``cube_rd_valid`` path (S10: 2.025)         1.951
``INPUT_HELD`` to its own next state              9.729         0.386
``INPUT_HELD`` to the ``STATUS`` response         9.561         0.398
scan link into ``INPUT_HELD`` (shift)                           0.577
scan link out of ``INPUT_HELD`` (shift)                         0.217
``ID`` bit 1                                      9.762         0.780
worst of the block                                1.599         0.081
===============================================  ============  ==============

The worst paths of the block are those of the kit update. The new load on
``cube_rd_valid`` costs its worst path, into ``u_reader.cube_rd_ready``,
74 ps. The set term reaches the register with a slew of 0.97 ns against the
1.35 ns limit, from the second repeater at 0.22 pF against its 0.35 pF limit.

Revision 3
==========

Revision 3 corrects finding D4 of the timing simulation review
(doc/design_review.rst). In revisions 1 and 2 a core reset that arrives after
the core has acknowledged a crossing access, and before the register side has
taken the answer, takes the acknowledge back, and the core then performs the
access a second time while the register side may be sampling its read data.
Revision 3 keeps an acknowledge and its read data through a core reset. It
reads ``ID`` as 0x44504503 and changes only the core side of the crossing
handshake. Its RTL is revision 2's with one more patch
(eco/revision3/rtl.patch), and the testbench's patch
(eco/revision3/bench.patch) expects the new ``ID`` and adds the resets
against crossing accesses (verification plan, section Revision 3). It is made in
metal alone on the routed layout of revision 2, and revision 4 is made on its
layout in turn (section Revision 4).

Handshake
---------

The register side (``u_csr``, on ``reg_clk``) loads ``cross_table``,
``cross_write``, ``cross_addr`` and ``cross_wdata`` one ``reg_clk`` cycle
before it raises ``cross_req``. The core side (``u_csr_core``) synchronizes
``cross_req`` in ``u_req_sync`` to ``request``. In ``READY``, with
``request`` high and ``cross_ack`` low, it captures the command, then performs
it, loads ``cross_rdata`` for a read and raises ``cross_ack``. A ``STATUS``
access is performed and acknowledged on the edge after the capture, and a
table access after its table read or write. The register side synchronizes
``cross_ack`` in ``u_ack_sync``, which has no reset, to ``ack_seen``. On the
first edge with ``ack_seen`` high it takes ``cross_rdata`` into
``csr_rdata``, raises ``csr_ack`` for the next cycle and drops ``cross_req``.
The core side drops ``cross_ack`` on the edge after it sees ``request`` low.

Failing case in revision 2
--------------------------

A ``STATUS`` read meets a core reset of minimum length. Before the read,
``INPUT_SAT`` and ``TABLE_DROP`` are set and a bin is being loaded, so
``STATUS`` reads 0x0000000A. The reset clears both bits and drops the bin, so
``STATUS`` reads 0x00000001 after it. ``core_rst_n`` falls just after c1, the
core edge that acknowledges the read, and rises between c5 and c6, so that c2
to c5 sample it low (four cycles). The logic reset follows through the two
sampling and the two delay stages of ``dpe_core_rst`` (section Clocks and
resets). The edges are those of 80 MHz, where one ``reg_clk`` period is four
``core_clk`` periods, so the register side's edges r0 to r3 keep one phase
``x`` to c1, c5, c9 and c13.

===========  ===================================================  ============================================
edge         core side                                            register side
===========  ===================================================  ============================================
c0           ``capture``: command registers loaded, ``EXECUTE``   ``cross_req`` high since an earlier edge
c1           ``cross_rdata`` = 0x0000000A, ``cross_ack`` rises,
             ``DONE``; ``core_rst_n`` falls just after
r0 = c1+x                                                         ``u_ack_sync`` samples ``cross_ack`` before
                                                                  it has risen and takes 0
c2           first sampling stage takes ``core_rst_n`` low
c3           ``sampled_n`` low, every SRAM deselected
c4           ``delayed_n[0]`` low
c5           ``delayed_n[1]`` low: the logic reset clears
             ``state``, ``cross_ack`` and ``u_req_sync`` a few
             ns after this edge; last edge to sample the pin low
r1 = c5+x                                                         ``u_ack_sync`` takes ``cross_ack`` = 1 before
                                                                  the reset has cleared it
c6           the pin is sampled high
c7           ``sampled_n`` high, SRAMs free again
c8           ``delayed_n[0]`` high
c9           ``delayed_n[1]`` high: logic reset released
r2 = c9+x                                                         ``ack_seen`` high; the first stage takes 0
c10          ``u_req_sync`` first stage takes ``cross_req``
c11          ``request`` high, and ``capture`` with it
c12          the same command captured again, ``EXECUTE``
c13          ``cross_rdata`` = 0x00000001, ``cross_ack`` rises
r3 = c13+x                                                        ``WAIT`` with ``ack_seen``: ``csr_rdata``
                                                                  takes ``cross_rdata`` as c13 reloads it,
                                                                  ``csr_ack`` rises, ``cross_req`` falls
c15          ``request`` low
c16          ``cross_ack`` low, before r4 can sample the
             second acknowledge
===========  ===================================================  ============================================

D4 puts the failing phase at a ``reg_clk`` edge 2.37 to 2.78 ns after the
core edge that drops the reset, which is ``x`` whether that edge is taken as
c5 or c9. There r3 meets the reload of ``cross_rdata``, and each bit of
``csr_rdata`` that differs between the two words (bits 0, 1 and 3) can
settle either way, so the master can read a word such as 0x00000009 that
``STATUS`` never held. Below the window r3 comes before the reload and takes
0x0000000A, and the core still performs the read a second time. Above it
``u_ack_sync`` already catches the rise at r0, the register side takes
0x0000000A at r2 and drops ``cross_req`` before c10, and the core does not
repeat the read.

Change
------

======================  ================================================  =============================================
register                revision 2                                        revision 3
======================  ================================================  =============================================
``u_req_sync``, both    cleared by the core reset                         no reset
stages
``cross_ack``           cleared by the core reset, set on the edge that   no reset, next state
                        finishes an access, cleared in ``DONE`` with      ``request && (cross_ack || acknowledge)``
                        ``request`` low
``IDENTITY`` in         0x44504502                                        0x44504503
``u_csr``
======================  ================================================  =============================================

``acknowledge`` is ``finish && !withdrawn && request``, the condition on
which revision 2 sets ``cross_ack``. Without a core reset, ``cross_ack`` is
high exactly while the state machine is in ``DONE`` in both revisions, and it
rises and falls on the same edges. A core reset still returns the state
machine to ``READY`` and clears ``withdrawn`` and ``tbl_req``, but it no
longer reaches ``cross_ack`` or ``request``.

The request synchronizer leaves the core reset for the same reason that
``u_ack_sync`` stays out of the register reset. A synchronizer that one
side's reset clears reports a state that the other side does not have. Cleared
by the core reset, ``u_req_sync`` shows the request low during the reset and
rising again after it, and revision 2 takes that rise for a new request. Kept
out of the reset, ``request`` follows ``cross_req`` alone.

``cross_ack`` needs no reset because it is held only while ``request`` is
high. An acknowledged access therefore keeps ``cross_ack`` high through a core
reset until the register side drops ``cross_req``, and ``cross_ack`` falls on
the third core edge after that, as it does without a reset.

``capture`` is ``(state == READY) && request && !cross_ack``. The gate
``u_register_gate`` clocks the command registers and ``cross_rdata``, and its
enable is ``capture || respond``. ``respond`` needs ``EXECUTE`` or ``TABLE``,
which only a capture leads to, so while ``cross_ack`` is high neither term is
1 and no command register or bit of ``cross_rdata`` is loaded. ``cross_ack``
falls only after ``request`` has fallen, and the register side drops
``cross_req`` on the edge at which it takes ``cross_rdata`` into
``csr_rdata``. The response is therefore stable from the acknowledge's rise
until the register side has taken it, through any core reset, as section
Clocks and resets requires of the crossing registers.

An access that the core has not acknowledged when the logic reset is asserted
leaves ``cross_ack`` low and is performed after the reset, as before.
``capture`` takes the pending request on the first core edge after the
release, two edges earlier than in revision 2, because ``request`` is already
high. During the reset ``capture`` is 1 with such a request pending, so the
gate loads the command registers from the crossing registers on every edge.
These are stable while ``request`` is high, so every load repeats the same
command, and the state machine stays in ``READY`` until the release.

In the failing case above revision 3 keeps ``request`` and ``cross_ack`` high
through the reset, and ``cross_rdata`` keeps 0x0000000A. At c10 the state
machine is in ``READY`` with ``cross_ack`` high and captures nothing. The
register side takes 0x0000000A at r3 and drops ``cross_req``, ``request``
falls at c15 and ``cross_ack`` at c16. The read is performed once in every
phase.

Power-up and reset length
-------------------------

``cross_ack`` and the two stages of ``u_req_sync`` take a known value only
from ``cross_req``. With ``cross_req`` low, the first stage is 0 after one
``core_clk`` edge, ``request`` after two and ``cross_ack`` after three.
``cross_req`` is low while the register reset is asserted, which clears it
asynchronously, and whenever no core access is in progress.

Both resets must therefore be asserted at power-up, and ``reg_rst_n`` must
fall no later than ``core_rst_n`` rises. The register reset's minimum of two
``reg_clk`` cycles (100 ns) is 8 ``core_clk`` cycles at 80 MHz and 10 at
100 MHz, so the three registers are clear before the register reset ends.
The core domain leaves reset four edges after ``core_rst_n`` rises, so they
are clear before the core reset ends as well. ``u_ack_sync`` follows
``cross_ack`` two ``reg_clk`` edges later, which is still before the register
domain leaves reset, two edges after ``reg_rst_n`` rises. Revisions 1 and 2
need the same order, since an unknown ``cross_req`` after the core reset
could start an access, but revision 3 also takes its acknowledge from it.

The core reset's minimum stays 4 ``core_clk`` cycles. Its length serves the
sampling of ``core_rst_n``, and the deselect comes two edges before the logic
reset at any length. The logic reset then clears every core register that has a reset,
asynchronously, and the only core registers without a reset that must hold a
known value during the reset, the SRAM selects, are forced by the deselect on
the next edge. Revisions 1 and 2 cleared ``cross_ack`` and ``u_req_sync``
asynchronously in the same way, so the crossing never drew on the reset's
length. At the minimum length the logic reset lasts four edges (c6 to c9
above), and nothing that it still clears needs more than one.

Core reset during a crossing access
-----------------------------------

The outcome depends on where the access stands when the logic reset is
asserted.

=========================  ==========================================  ============================================  =====================================
logic reset asserted       ``STATUS`` read or write                    table read or write                           ``csr_ack``
=========================  ==========================================  ============================================  =====================================
before the core captures   performed once, after the reset; a read     performed once, after the reset; a write      after the core domain leaves reset
the request                returns ``STATUS`` as the core reads it     is written if the core is idle at its
                           then                                        check, which a cube word taken first
                                                                       prevents while ``TABLES_READY`` is 1
after the capture, before  performed once, after the reset, since      the table may have been read or written       after the core domain leaves reset
the acknowledge            a ``STATUS`` access acts on the             before the reset; the access is performed
                           acknowledge's edge                          after it, with the same word
at or after the            performed once, before the reset; a read    performed once, before the reset; a read      as without the reset, which can be
acknowledge's rise, with   returns ``STATUS`` as at the acknowledge    returns the table word; a write is written,   while the core is still in reset
``cross_req`` high                                                     or was dropped and is not tried again
after the register side    performed once, before the reset            performed once, before the reset              already given
dropped ``cross_req``
=========================  ==========================================  ============================================  =====================================

Every access is acknowledged by one rise of ``cross_ack``: after the reset in
the first two rows, before it in the last two. No second capture follows,
because ``capture`` needs ``cross_ack`` low, and ``cross_ack`` falls only
after ``request``. No access is lost, since a request that is still high when
the core leaves reset is performed then. A read returns one whole word. For a
``STATUS`` read the master cannot tell from the ports which row applies, so
it gets either ``STATUS`` as at the acknowledge before the reset or
``STATUS`` after the reset, depending on the crossing's timing. A table word
is the same in both. The reset clears the sticky bits in every row, so a
``STATUS`` write leaves the same bits set whether it was performed before or
after. A table write that the core dropped before the reset stays dropped,
and the reset clears its ``TABLE_DROP``.

Unchanged
---------

Pins, pin order, the register map apart from ``ID``, every other result that
the testbench checks and the cycles of a bin and a frame are revision 2's.
The only change in cycles is that an access pending over a core reset is
captured two ``core_clk`` edges sooner after the release.

Layouts
-------

``dpe_rev3`` is revision 3 made as a metal-only fix on the routed database of
``dpe_fix``, with spare cells alone, as revision 2 was made on the kit
update's layout (eco/revision3/edits.tcl). The next state of ``cross_ack``
becomes the AND of ``request`` and revision 2's next state. Revision 2's next
state is ``acknowledge || (cross_ack && !(state == DONE && !request))``, which
with ``request`` high is ``acknowledge || cross_ack``, so the AND is revision
3's function in every state. The ``mux2_2`` of spare module 140 forms it, with
``request`` on its select, revision 2's next state on ``A1`` and ``A0`` left on
the module's ``LO``. The ``RESET_B`` pins of ``cross_ack`` and of both stages
of ``u_req_sync`` move from the core reset net to the ``HI`` output of module
140's ``conb_1``. Module 139 is nearer, but its tie cell's ``HI`` pin has no
free access among revision 2's wires. For ``ID``, input ``B1`` of the
``o21ai`` that forms bit 0 goes back from revision 2's tie to the ``ID``
address decode, as in revision 1.

A net that loses a pin keeps the rest of its wiring. The fix stage first lists
the pins that leave their nets, then cuts back in the start DEF every piece of
wiring that meets such a pin and every dangling end that then leads nowhere,
up to a branch, another pin or met4 (eco/trim.py). The core reset net keeps
its met4 and via3 in this way, and only the branch that led to the three
registers goes. A net that only lost pins is held like every other net while
the router works. A net that also gained a pin, or that the cut split, is
completed by the router on met1 to met3, the way revision 2's new connections
were.

==============================================  ===========================================
figure                                          ``dpe_rev3`` (run V3)
==============================================  ===========================================
pins changed, nets changed                      9 pins on 8 nets, 2 of them new
spare cells used                                ``mux2_2`` and ``conb_1`` of module 140,
                                                79 um and 45 um from ``cross_ack``
wiring cut back                                 40 pieces on 4 nets, of which 21 on the
                                                core reset net
masks changed                                   mcon, met1, via, met2, via2, met3
setup at ss, hold at ff into ``cross_ack``      +5.595 ns, +0.518 ns
worst setup at ss, hold at ff of the block      +1.599 ns, +0.081 ns (flow's report, as
                                                revision 2)
==============================================  ===========================================

Revision 4
==========

Revision 4 lets a bin that is part-way through its load finish when
``CTRL.TABLES_READY`` falls, so that the usual table sequence of the interface
description (section Registers) can start at any time (design review L1). In
revisions 1 to 3 the reader holds ``cube_rd_ready`` low and drops its
prefetched window word at any word while ``TABLES_READY`` is 0. A bin cut
short in that way never completes, ``STATUS.IDLE`` stays 0, and the sequence
waits for it. Revision 4 reads ``ID`` as 0x44504504 and changes only the
reader's input enable. Its RTL is revision 3's with one more patch
(eco/revision4/rtl.patch), and the testbench's patch (eco/revision4/bench.patch)
expects the new ``ID`` and adds the table sequence in mid-bin (verification
plan, section Revision 4). It is made in metal alone on the routed layout of
revision 3, and the 100 MHz grade and the compact derivative are laid out
again from its sources.

Change
------

=========================  ======================================  ==============================================
term in ``u_reader``       revision 3                              revision 4
=========================  ======================================  ==============================================
``window_invalid``         ``!tables_ready || hold_input``         ``(!tables_ready && !bin_open) ||
                                                                   hold_input``
``cube_rd_ready`` next     ``tables_ready && ...``                 ``(tables_ready || bin_open) && ...``
state
``IDENTITY`` in            0x44504503                              0x44504504
``u_csr``
=========================  ======================================  ==============================================

``bin_open`` is ``chirp != 0``: a bin's first word has been taken and its
last has not. ``tables_ready`` is the core's synchronized copy of
``CTRL.TABLES_READY``. With ``tables_ready`` low, the reader now goes on
taking words and reading window words until ``chirp`` wraps to 0 after word
127, and then holds the next bin's first word, as it held every word before.
The table write's hold (``hold_input``) still stops input at any word.

The rest of the bin is windowed with the tables that windowed its first
words. A table write is performed only at its idle check with ``STATUS.IDLE``
at 1, and ``IDLE`` needs ``chirp`` at 0 and no bin in any slot, so no table
word changes while a bin is in the block. The cleared bit reaches the reader
through the two stages of its synchronizer and the ready register, so a
bin's first word can still be taken at the third ``core_clk`` edge after
the ``reg_clk`` edge that writes ``CTRL``, and at any edge before it. Such a bin is loaded whole, like
any other started bin. A register reset clears ``CTRL`` and acts on the
reader in the same way as a write of 0.

With a source that offers words back to back, the sequence then runs as
follows. The reader takes the rest of the bin at its usual rate of one word
in five cycles. That is a whole bin at most, when the clear meets a bin's
first word, and the last word is then taken 636 cycles after the first. The bins in the block are
transformed and unloaded in order, ``IDLE`` rises, the table writes are
performed, and input resumes with the next bin's first word once
``TABLES_READY`` is set again. Nothing else changes: pins, pin order, the
register map apart from ``ID``, every other result that the testbench checks,
and the cycles of a bin and a frame are revision 3's.

Layouts
-------

``dpe_rev4`` is revision 4 made as a metal-only fix on the routed database of
``dpe_rev3``, with spare cells alone (eco/revision4/edits.tcl). In the final
netlist the core's copy of ``TABLES_READY`` (``u_csr_core.u_ready_sync.q``)
has one functional load, input ``B1`` of an ``o21ai`` beside the core side
of the register port (``u_csr_core``). The ``o21ai`` joins ``tables_ready`` with one term of the table write's
hold, and the ``nor2`` after it adds the others, which gives the term that both
``window_invalid`` and the ready's next state take. ``B1`` moves to
``tables_ready || bin_open``, formed as the NAND of ``!tables_ready`` and
``chirp == 0`` by the ``inv_4`` and the ``nand2_2`` of spare module 123. The
reader's own ``chirp == 0`` (net ``_26160_``, a ``nor2`` about 800 um west)
reaches them through the ``buf_4`` of spare module 116, because the ``nor2_1``
would drive the 921 um of wire with a slow edge. For ``ID``, bit 0's ``o21ai``
goes back to revision 2's tie, bit 1's register back to its own data, and
revision 2's ``ID`` multiplexer (the ``mux2_2`` of module 152) moves to bit 2,
where its output net keeps the name that revision 2 gave it. The fix stage
and its wiring cut are revision 3's (section Revision 3, Layouts).

==============================================  ===========================================
figure                                          ``dpe_rev4`` (run V4)
==============================================  ===========================================
pins changed, nets changed                      12 pins on 12 nets, 3 of them new
spare cells used                                ``inv_4`` and ``nand2_2`` of module 123,
                                                ``buf_4`` of module 116; module 152's
                                                ``mux2_2`` rewired
wiring cut back                                 45 pieces on 7 nets
longest new net                                 ``fix_bin_start``, 921 um, 0.247 pF,
                                                1.06 ns slew at ss
masks changed                                   mcon, met1, via, met2, via2, met3
setup at ss, hold at ff through the new term    +3.099 ns into ``cube_rd_ready``, +0.65 ns
                                                into ``window_stale``
worst setup at ss, hold at ff of the block      +1.599 ns, +0.081 ns (flow's report, as
                                                revision 3)
==============================================  ===========================================

``dpe_100`` and ``dpe_compact`` are laid out again from revision 4's sources
with the flows, settings and floorplans of sections 100 MHz grade and Compact
derivative, which otherwise describe them as built from revision 2. Their
function, register map and ``ID`` are revision 4's. Their figures: see runs.

100 MHz grade
=============

The 100 MHz grade is revision 2 with ``core_clk`` at 10.0 ns, laid out anew on
the updated kit. Function, register map, ``ID``, pins, outline and cycle
counts are those of revision 2, so the grade takes the same SoC slot and runs
the same software. ``reg_clk`` and the ``shift`` mode stay at 20 MHz. The
grade's sources are revision 2's patched copy with one more RTL patch
(grade/rtl.patch), and its sign-off configuration is signoff/dpe_100.toml. The
flow's stages are those of release 1.3. They take the updated kit from the
grade's settings (grade/settings.tcl), the period from ``CORE_PERIOD`` in the
functional constraints, and release 1.3's core of 3,341.90 by 1,338.24 um, so
macro sites, pins and obstructions are unchanged. Synthesis must stay within
368,000 um2 of standard cells, 8% over release 1.3's, so that the starting
utilization in that core stays under 50%. The floorplan stage stops if it
does not.

Trial
-----

Revision 2's RTL, synthesized on the updated kit at 10.0 ns and taken through
the flow to a routed layout on release 1.3's floorplan with scan, clock gates,
the 5% OCV derates and the 0.4 ns uncertainty (run G1), fails no endpoint.
Synthesis at 10 ns builds faster adders and compression trees than at 12.5 ns,
for 2% more cell area (347,431 um2 against 340,776), and repair after the tree
holds every path to its 0.3 ns margin. The table gives the endpoints within
1.0 ns of failing at global route, by unit.

=============================  =========  ==========  ==========================================
unit                           endpoints  worst (ns)  worst path
                               < 1.0 ns
=============================  =========  ==========  ==========================================
engines                        182        0.59        ``add_difference_*``, ``add_cos`` to
                                                      ``compress_sum_*``: booth rows and the
                                                      compression tree
aligner                        9          0.64        magnitude to ``s2_magnitude``
reader                         36         0.67        ``s2_q_high`` to ``s3_q``: window product
sequencer                      1          0.69        pass and address counters
recompressor                   53         0.70        ``s3_value`` to the cube skid buffer:
                                                      rounding and exponent choice
cube and CFAR skid buffers     33         0.77        recompressor and aligner outputs
ports                          2          0.81        ``cube_rd_valid`` into the reader
banks                          3          0.82        queue state
gather                         2          0.91        bank read data to ``gather_data``
crossbar                       0          1.47
core reset release             0          1.68        ``u_core_rst.delayed_n[1]`` to
                                                      ``banks[5].return_valid``, recovery
block exponent unit            0          2.09        exponent loop
=============================  =========  ==========  ==========================================

The routed trial met setup at ss_100C_1v60 by 0.931 ns and hold at
ff_n40C_1v95 by 0.054 ns in the sign-off command's timing.

Changes
-------

No unit needs a pipeline stage, a retimed stage or another issue order at
10 ns, so the engine pipeline stays at four cycles, the exponent loop at six,
and the pass and channel intervals at 42 and 32 cycles. Once the four slots
are full, the bins of a back-to-back frame leave 1,136 cycles apart at 12.5 ns
and at 10 ns (limit 1,152), which is the 1,140 of section Throughput less the
four pipeline cycles of a bin's last pass, since these overlap the first
channel of the next bin. The first bins and the frame's last leave sooner, so
the testbench's ``bin_cycles`` figure, 1,135, the mean completion interval
over the frame, is lower. A frame of 256 bins takes 291,741 cycles, 2.92 ms at
10 ns (limit 4 ms). The grade's RTL and that of revisions 1 to 4 give the same
cycles at both periods (run D4).

Two things change: the core reset's release, in the RTL, and the place of the
SRAM read capture registers, in placement.

Core reset release
~~~~~~~~~~~~~~~~~~

In the trial, as in release 1.3, one register (``delayed_n[1]``) releases the
564 registers with an asynchronous reset over the whole outline, through a
tree of 91 buffers and 15.7 mm of wire that repair builds anew in every run,
and its worst recovery slack at ss is 2.011 ns. In the grade ``dpe_core_rst``
releases the core through one register for each of twelve regions, all loaded
from the same earlier stage, so every region leaves reset on the same edge as
before:

==========  =====================================  ==================
copy        region                                 registers reached
==========  =====================================  ==================
0           reader                                 37
1           sequencer, crossbar, table interface,  240
            block exponent unit, gather, engines
2           unload: skid buffers, aligner,         114
            recompressor
3           core side of the register port         17
4 to 11     bank 0 to bank 7                       21 each
==========  =====================================  ==================

Placement keeps the twelve copies beside their common driver at the die
centre unless told otherwise (run G2), so after global placement the flow
moves each copy, with the test multiplexer behind it, to the centre of the
registers that its net reaches (``reset_release`` in the grade's settings).
The release path of each region then stays inside it, and the path from the
earlier stage to the twelve copies carries twelve loads. The worst recovery
slack at ss becomes 4.931 ns (run S13). In ``test_mode`` every copy passes
``core_rst_n`` as before. The copies have no reset, like the stages before
them, and join the scan chains. ``rst_n`` at the top level stays the core
reset as the register port's core side takes it (copy 3). The reset lengths
and the edges at which the streams stop and start again are unchanged
(section Clocks and resets).

SRAM read capture
~~~~~~~~~~~~~~~~~

The registers that capture SRAM read data are meant to stand at the macro pins
(section Memories), but placement pulls them toward the logic that their
outputs feed. In run G3 bank 4's port 1 registers (``read_data``, the
transform reads that the spine takes) lay up to 826 um from their macro, and
1.5 ns of the 5.0 ns half period went on wire and buffers. Port 0's registers
(``return_data`` and the table's ``win_data``) lay within 174 um. After
global placement the flow now moves each register that a port 1 output pin
reaches, with the multiplexer before it, to that pin (``read_capture``). The
256 port 1 registers then lie within 16 um of their macros, and the long wire
moves to their outputs, which have the full period. Moving port 0's registers
to their pins as well (run G5) put them at the macros' edge faces, made the
latest clock sink 0.08 ns later, and the tree's pads evening out the other
branches raised clock power from 23.35 to 24.23 mW at sign-off, over the
goal of 24.0 mW. With port 1 alone (run G6) the tree's estimate is 23.10 mW
against 23.31 without the move, and the worst read slack at global route is
2.42 ns on port 0 against 2.09 ns before.

Timing budgets at 10 ns
-----------------------

===================================  =====================================  ==================
path                                 budget at ss_100C_1v60                 worst slack (S13)
===================================  =====================================  ==================
cube port to first register          10.0 - 5.6 - 0.4 = 4.0 ns less         0.966 ns
                                     derates
CFAR output and ready                10.0 - 4.4 - 0.4 = 5.2 ns less         1.423 ns
                                     derates
register port                        50 - 20 - 0.4 = 29.6 ns less derates   23.437 ns
SRAM read data to capture register   5.0 ns less the access time, typical   2.545 ns (estimate)
                                     view with 10% derate
SRAM address, data, write enable     10.0 ns less the macro's setup time,   5.493 ns (estimate)
and select                           typical view with 10% derate
bank to spine, west end to far       one cycle, registered at both ends     1.323 ns
banks, gather
exponent loop                        three cycles to the shift, local to    1.326 ns
                                     the spine
core reset release, recovery         one cycle from the region's copy       4.931 ns
===================================  =====================================  ==================

Every stream output is driven from a register and every ready ends at the
first register of a skid buffer. The paths that bind are the cube stream's:
``cube_wr_ready`` into the cube skid buffer's spare word is the block's worst
path (0.966 ns), and ``cube_rd_valid`` and the data bits pass up to eleven
cells of the reader's accept logic into its chirp counter (0.858 ns in run
G2, where that was the block's worst path). The CFAR outputs keep 3.311 ns.
The exponent loop's tightest stage is the engine's shift into its pre-shift
and add (1.326 ns). The worst read is now on port 0, whose registers stay
where placement puts them. The slack figures are from a timing session on the
layout and sign-off's extraction of run S13.

The SRAMs return read data after the falling edge, so a read has half the
period, 5.0 ns, from the falling edge at the macro to the capture register
beside it. Because the SRAM's Liberty is typical-only with a 10% derate, the
SRAM figures are estimates. The bank-to-spine and gather nets run up to about
2.0 mm along the long axis and are registered at both ends. The kit update's
capacitance (+10% on li1 to met2, +6% on met3 and met4) is in every stage of
the grade's flow and in its extraction, so their delays are measured with it.
The block exponent's three stages from the engines' width flags to the shift
stay local to the spine centre, so the exponent loop keeps its six cycles
(section Pre-shift and block exponent).

Compact derivative
==================

The compact derivative is revision 2 at 80 MHz, laid out anew on the updated
kit for the second SoC, whose floorplan gives the block a 2:1 slot of 2,683.2
by 1,341.6 um (3.60 mm2), 21% less than the 2.5:1 outline. Function,
register map, ``ID``, cycle counts, port edges and the order of the pins on
each edge are revision 2's, and the neighbours are the same: the range FFT on
the north long edge, the CFAR block on the south long edge and the SoC memory
interconnect at the west edge. Its sources are revision 2's patched copy
without further change, its settings are compact/settings.tcl (which sources
the updated kit's), and its sign-off configuration is
signoff/dpe_compact.toml with the specification's limits for the derivative
(signoff/dpe_compact.limits.toml). The flow's stages are the released ones.
Where the 2.5:1 plan could not express the new macro plan, the floorplan
script gained a setting (``side_channel``, ``south_under``, ``slot``), whose
absence leaves the released plans exactly as they were.

Slot and core
-------------

The die is the slot on the placement grid: 2,683.18 by 1,340.96 um
(3,598,037 um2, aspect 2.001), with the released core margins of 10.12 um
(22 sites) and 10.88 um (4 rows), so the core is 2,662.94 by 1,319.20 um,
from (10.12, 10.88) to (2,673.06, 1,330.08). The floorplan stage stops if the
die is larger than the slot, and the floorplan check holds the die to the
slot and to its aspect ratio within 1%. Revision 2's netlist on the updated
kit has 341,176 um2 of standard cells, so the starting utilization is
(341,176 + 9 x 190,713) / 3,512,950 = 58.6%, against 46.0% in the 2.5:1
core. Synthesis must stay within 368,000 um2, as for the grade, and the
floorplan stage stops if it does not. By the stitched placement the scan
flops, lockup latches, port buffers and placement's repair make the logic
about 1.29 times the synthesized area, and the spares (15,222 um2) and taps
(28,089 um2) come on top, so the floorplan check's placed utilization is
62.6% in the trial and would be about 63.5% at the budget. The check's limit is 65%
(``utilization_placed_max``), as the released outline's 52% is six points
over its starting 46%.

Macro plan
----------

The 2.5:1 plan does not fit. Its north row of five SRAMs spans
5 x 479.78 = 2,398.9 um of the 2,662.94 um core and leaves 264 um, where
six spaces of at least 60 and 100 um need 520. Two rows of four would fit,
but the ninth SRAM then has no place: a third row takes 397.5 um of a
1,319.2 um core that two rows and their channels already fill to 921 um, and
turning an SRAM by 90 degrees turns its met4 supply pins parallel to the met5
straps that feed every macro. The plan therefore keeps two rows and the
released order, and narrows the spaces:

=====  ==========================================  ===========  ===========
row    SRAMs, west to east (x of the lower left)   y (um)       orientation
=====  ==========================================  ===========  ===========
north  bank 0 (40.02), bank 1 (570.86), table      866.0        R0
       SRAM (1,101.70), bank 2 (1,632.08),
       bank 3 (2,162.92)
south  bank 4 (40.02), bank 5 (570.86), central    72.5         MX
       gap, bank 6 (1,632.08), bank 7 (2,162.92)
=====  ==========================================  ===========  ===========

Each south bank stands under the north SRAM of the same place in the row
(``south_under``), so the gaps of both rows line up and the central gap under
the table is 581.4 um wide. The rows' top and bottom edges keep the released
grid (a top edge 0.8 um above a multiple of 6.9 um).

The data flow fixes the order along the long axis, as in the released plan.
Cube words enter at the west edge and the reader scatters them through the
crossbar into port 0 of all eight banks. The engines read through port 1 and
write through port 0, the table sits at the centre of the north row between
the reader, which takes its window words on port 0, and the engines, which
take one twiddle a cycle on port 1. The gather reads every bank's port 0 into
the aligner and the recompressor, and the CFAR stream leaves at the centre of
the south edge through the central gap, while the recompressor returns cube
words to the west edge. The register port and the ``reg_clk`` domain stay at
the east end, next to their pins.

The orientation is the one change to the released plan's logic. An SRAM has
74 signal pins on its port 0 face (``din0``, ``dout0``, ``wmask0``,
``addr0[0]``, ``clk0`` and ``addr1[7:4]``) and 34 on its port 1 face
(``dout1``, ``addr1[0]``, ``clk1``). Released, the north row is mirrored so
that port 1 faces the spine, and port 0's 74 wires reach the spine through
spaces of 157 um. With spaces of about 51 um the plan turns both rows over:
the north row is unmirrored (R0) and the south row mirrored (MX), so port 0
of every SRAM faces the spine, beside the crossbar, the reader's scatter and
the gather. Port 1's read data faces the edge channel, where its capture
registers stand at the pins (``read_capture``, as in the grade), and only
their outputs, which have the full period, pass the gaps to the engines.

Channels
--------

==========================  =========  ====================================================
channel                     width      carries
==========================  =========  ====================================================
side channels, both rows    29.9 and   the end SRAMs' short faces (``addr0[7:1]``,
                            30.4 um    ``csb0`` and ``web0`` at the west, ``addr1[3:1]``
                                       and ``csb1`` at the east), two met4 straps
gaps between SRAMs (6)      50.6 to    port 1 read data and address toward the engines,
                            51.1 um    the neighbours' select and address pins, three met4
                                       straps, one column of spare modules
south central gap           581.4 um   ``cfar_*``, ``core_clk`` and ``core_rst_n`` from the
                                       south edge, the clock trunk, the CFAR skid buffer
north edge channel          66.6 um    port 1 capture registers and their wires to the gaps
south edge channel          61.6 um    the same for the south row, and the CFAR pins
spine                       396.0 um   all other logic
==========================  =========  ====================================================

A gap of 51 um holds 111 met2 and 55 met4 tracks. With the router's reserve
(35% on met2, 10% on met4) and the three straps, about 110 vertical tracks
are left. The read data take the gap nearest the engines, not the nearest
gap, so the load of a gap is measured, not bounded by its neighbours. Nets
across the middle of each channel in the trial's routed layout (run A1):

========================  ========  ======  =======
channel                   width     nets    on met4
========================  ========  ======  =======
north, bank 0 to bank 1   51.1 um   6       2
north, bank 1 to table    51.1 um   13      5
north, table to bank 2    50.6 um   81      38
north, bank 2 to bank 3   51.1 um   78      39
north, west side          29.9 um   4       3
north, east side          30.4 um   16      11
south, bank 4 to bank 5   51.1 um   10      6
south, central gap        581.4 um  128     85
south, bank 6 to bank 7   51.1 um   55      35
south, west side          29.9 um   3       2
south, east side          30.4 um   2       1
========================  ========  ======  =======

The busiest gap, between the table and bank 2, carries the read data of
banks 0, 1 and 2, which run east along the north edge channel to it because
the engines lie east of the centre. The north-east side channel carries 11
of bank 3's read data wires, its ``csb1`` and two scan links. Detailed routing
of every channel ended without a violation.

Pins
----

Every interface keeps its edge and its pin order. The west edge holds the
132 cube pins on met3 at 2.72 um (four tracks), from y = 489.3 to 845.6 um,
inside the spine's 396 um face. The east edge holds the 105 register port,
``reg_clk``, reset, test and scan pins, from y = 526.0 to 808.9 um. The south
edge holds the 38 CFAR, ``core_clk`` and ``core_rst_n`` pins on met2 at
1.84 um, centred at x = 1,341.6 um in the central gap, with the clock and
reset at the middle. The long edges of the slot are 679 um shorter than
before and the short edges 19 um, so no edge needed a wider pitch. A spread
over the whole short edge would put cube pins in front of the side channels,
whose 30 um carry the end SRAMs' own pins.

Power grid
----------

The grid is the released one on the new core: met1 rails, met4 vertical
straps of 1.6 um at 27.14 um per net, met5 horizontal straps of 1.6 um at
27.2 um per net, with the supply pins on met5 for the SoC to join. Every gap
between SRAMs holds three met4 straps and each side channel two, and the met5
straps cross every SRAM and drop onto its met4 supply pins. The SRAMs take a
larger share of the core (49%, against 38%), and the nine SRAMs at 4 mW each
feed from the same met5 mesh as before.

Spare cells
-----------

Spare modules follow release 1.3's module and rule: no point of a row further
than 150 um along x plus y from a module centre, and 100 um in the spine
between the west edge of bank 1 and the east edge of bank 2, with the grid
planned 3 um short of those figures (``D``). In the new outline that gives
154 modules (``spare_modules``), against 190:

========================  ====================  ===  =======  =============
region                    size (um)             D    modules  planned reach
========================  ====================  ===  =======  =============
north edge channel        2,662.9 x 59.8        147  12       140.9 um
south edge channel        2,662.9 x 54.4        147  12       138.2 um
spine, west of bank 1     560.7 x 383.5         147  12       134.0 um
spine, bank 1 to bank 2   1,541.0 x 383.5       97   64       96.1 um
spine, east of bank 2     561.2 x 383.5         147  12       134.1 um
side channels, both rows  24.8 to 25.3 x 410.7  147  12       81.1 um
gaps between SRAMs (6)    40.5 to 40.9 x 410.7  147  18       88.9 um
south central gap         571.3 x 410.7         147  12       139.9 um
total                                                154      140.9 um
========================  ====================  ===  =======  =============

Clock tree
----------

``core_clk`` enters at the centre of the south edge and runs up the central
gap, which holds no SRAM, to the trunk at the spine centre. The tree is the
released stage's, which finds the macro rows, the spine between them and the
channels across them by query, and builds one tree a branch in each region
over the box of the branch's sinks. The die is 679 um shorter, so the
furthest sink (the far corner of an edge channel) lies about 1,330 um along
x from the entry, against 1,670 um. On the routed layout of run S14 the own
clock check gives 3.212 ns of insertion at the latest register midway
between early and late and 3.373 ns late with the derate (targets 3.35 and
3.5 ns), with a mean arrival of 2.882 ns, and sign-off gives 0.569 ns of
skew. 121 of the 154 spare registers lie within 250 um of a free sink, whose
leaf keeps room for them.

Exponent loop and gather
------------------------

The exponent loop keeps its six registered cycles. The engines and the block
exponent unit lie in the spine, about 1,100 um apart along x (engines at
x = 1,830 to 2,340 um, exponent unit at 680 to 790 um in the trial's
placement), as in the released layout (1,000 um), and each of the loop's
stages runs from one register to the next. The gather and the aligner lie in
the spine's west half beside port 0 of banks 0, 1, 4 and 5, and the far
banks' read data come along the spine, up to about 1,800 um, registered at
both ends. The kit update's capacitance is in every stage of the flow and in
the extraction, so these delays are measured with it.

Metal density
-------------

The kit's density rule holds the clear area of each metal, li1 included, to
at least 40% of the die. The SRAM's layout has 15.1% li1, and the standard
cell area, with its decap and fill cells, about 75% (from release 1.4's
frozen-design GDS, whose clear area on li1 is 0.474). In the compact die the
SRAMs cover 47.7% of the area against 37.5%, so the plan expected the li1
density to fall to about 46.5%, a clear area of about 0.535. Run S14
measured 0.570 on li1 and 0.782 to 0.904 on met1 to met5, so no fill stage
is needed.

Timing budgets for the derivative
---------------------------------

===================================  =====================================  ==================
path                                 budget at ss_100C_1v60                 worst slack (S14)
===================================  =====================================  ==================
cube port to first register          12.5 - 5.6 - 0.4 = 6.5 ns less         1.948 ns
                                     derates
CFAR output and ready                12.5 - 4.4 - 0.4 = 7.7 ns less         2.812 ns
                                     derates
register port                        50 - 20 - 0.4 = 29.6 ns less derates   23.648 ns
SRAM read data to capture register   6.25 ns less the access time, typical  2.939 ns (estimate)
                                     view with 10% derate
SRAM address, data, write enable     12.5 ns less the macro's setup time,   8.238 ns (estimate)
and select                           typical view with 10% derate
port 1 capture register to the       one cycle, registered at both ends     8.547 ns
crossbar
bank to gather                       one cycle, registered at both ends     9.300 ns
exponent loop                        three cycles to the shift, local to    4.414 ns
                                     the spine
worst of the block                                                          1.492 ns
===================================  =====================================  ==================

The block's worst path is inside the engines (``add_difference_i`` to
``compress_sum_q``, 1.492 ns), as in revision 2 at release 1.3 (1.602 ns).
The worst read is on port 0 (bank 7's ``dout0`` into ``return_data``), whose
registers stand in the spine next to the macro's spine face. Port 1's capture
registers stand at their pins in the edge channels, and the long wire to the
engines lies after them, with the full period. The SRAM figures rest on the
typical-only view with its 10% derate and are estimates. The slack figures
are from a timing session on the layout and sign-off's extraction of run S14,
apart from the SRAM groups, which are the own check's.
