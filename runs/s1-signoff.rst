=====================================
S1: first whole sign-off run, routed
=====================================

The first routed layout (RTL of commit 3053311, flow as committed in ffa43c5
but for its last clock tree setting) was put through the whole sign-off run,
both modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, eight cores, 29
minutes. The verdict was SIGNOFF FAIL. Every check that failed on its own
items is listed below. The other failures were rows of ``signoff/pending``
written before the layout existed, under which nothing failed any longer:
equiv, rtl, placement, macros, grid, routing, antenna, drc, lvs, corners,
parasitics, slack and electrical all passed their own items.

===================  ========================================================
figure               value
===================  ========================================================
setup, ss            +0.803 ns (func), +10.26 ns (shift)
hold, ff             +0.080 ns in both modes
core_clk latency     3.505 ns at ss, skew 0.647 ns, port skew 0.170 ns
clock-pin slew, tt   261 ps, 51 of 7,782 pins over 150 ps
router violations    0, antenna violations 0, DRC markers 0, LVS clean
cells                32,169 synthesized, 41,083 placed without taps and fill
area                 483,708 um2 of cells, utilization 50.2% with the SRAMs
wire length          3.36 m, met1 1.10, met2 0.82, met3 1.00, met4 0.44 m
===================  ========================================================

Failing items and what followed:

- ``structure``: ``cube_rd_data[62]`` and ``[63]`` are unread. They are the
  reserved bits of a cube word, now listed under ``[[allow]]``.
- ``crossings``: 79 crossings had no entry. The core reset is sampled as data
  by its two-flop synchronizer, the register reset is a reset synchronizer,
  request, acknowledge and ``TABLES_READY`` are synchronized, and command and
  response words are held stable around the handshake. Each is now listed
  with its scheme.
- ``gatesim``: from an all-ones start the bench took the cube output word
  ``ffffffffffffffff`` at 18.75 ns, before the core reset had acted, because
  the core reset asserts on clock edges. On the final netlist the bench's
  check that ``scan_out`` is 0 failed once the chains were stitched. The bench
  now counts outputs only after its initial reset has acted, and the
  interface no longer defines ``scan_out`` in functional operation.
- ``power`` and ``ir``: the workload run failed on the final netlist for the
  same ``scan_out`` check, so neither figure exists yet.
- ``clocks``: ``slew/func/tt_025C_1v80`` 261.44 ps against 150 ps at
  ``u_fft.banks[3].u_bank.return_valid$_DFF_PP0_/CLK``, 51 of 7,782 pins. The
  leaves behind the banks' clock gates far from the centre are too long. The
  tree is being rebuilt with balanced levels.
- ``record``: no ``runs/signoff.csv`` yet.

The project's own clock check measured the same layout at 3.477 ns of
insertion at ss (mid of early and late) and 1.184 ns of skew after the last
tree setting, which is over the 0.7 ns target.
