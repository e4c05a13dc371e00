=============================================
P2 to P5: spare cells at placement and route
=============================================

The spare-cell stage (specification, section Spare cells) was added to the
frozen design's flow after the power grid. Every run below took the same
synthesized netlist to GDS on four threads. The stage finds the regions from
the rows and reports each one::

    spares: spine centre       1753.5 x  405.3 um  D 100.0  16 x 5 modules  reach  95.3 um
    spares: north channel      3341.9 x   59.8 um  D 150.0  15 x 1 modules  reach 141.3 um
    spares: 190 modules, 1900 cells, planned reach 147.0 um, module centres at most 1.99 um off plan

=====  =========================================================  ==============================
run    change                                                     outcome
=====  =========================================================  ==============================
P2     184 modules with ``sdfrtp_1``, every register pin tied     the flow's constraint check
                                                                  fails on 184 unclocked pins
P3     P2 with the spare registers on the clock before the tree   dropped: latest register
                                                                  3.615 ns, setup 0.939 ns
P4     ``sdfrtp_2`` (review finding T4), the constraint check     the floorplan check finds row
       accepting exactly the spare clock pins                     points 151.6 um from a module
P5     strips placed round the planned centre, grid planned       ECO fails the slew limit on
       3 um short (190 modules)                                   two scan enable pins
S6     scan enable tree within spans, clock pads 0.1 ns short     signed off (run S6)
=====  =========================================================  ==============================

P3 hung every spare register on the clock, so the tree grew branches along
both edge channels, where no other register lies. Against P2 the latest
register arrived at 3.615 ns instead of 3.504 ns (late arrival with the
derate, from the flow's clock report) and setup slack fell from 1.434 to
0.939 ns. The spare registers therefore stay off the tree. On the P2 layout
the sign-off command passed its structure, equivalence, RTL, crossing and
constraint checks with no entry for the spares (5 of 5), which settled review
findings T1 and T5. The flow's own constraint check, which had failed with
``There are 184 unclocked register/latch pins``, now accepts exactly the spare
registers' clock pins on their tie nets.

In P4 taps and the tie cell's free sites moved module centres up to 7.1 um
off plan, and the floorplan check found row points 151.6 um from the nearest
module against 150. Later strips of a module now go where they bring its
centre nearest the plan, which holds the offset to 1.99 um, and the grid is
planned 3 um short of each distance.

A whole sign-off run of the P5 layout passed every check but the record of
figures, but its ECO failed sign-off's slew check on the scaled extraction::

    fail slew/func/ss_100C_1v60: 2 pins over; worst scan_en_tree_0_0_buffer/A 1.371 ns (at most 1.35)

The scan enable tree is built by script and kept from repair. One of its
branches ran 1.3 mm from a ``buf_16`` to three loads and kept 1.29 ns of slew
in the frozen layout (OpenSTA on the routed SPEF), over the 10% margin that
the frozen design keeps. Once that branch was buffered, a leaf whose 24 pins
spanned 950 um showed 1.40 ns. Branches longer than 500 um now get buffers
along the way, and leaf groups are halved until they span at most 200 um
(832 buffers in place of 625). The tree's worst input slew is 0.62 ns, and
0.64 ns with the scaled capacitance. In P5, and again after the first fix of
the enable tree, the clock's latest register (3.350 and 3.374 ns) sat behind
pad pairs. Padded branches came out up to 0.19 ns later than the latest
register without pads, so pads now stop 0.1 ns short of the latest sink.

Cost against release 1.0
========================

Release 1.0's figures come from its layout rebuilt from commit 51a34c2, whose
design and flow files equal release 1.0's and whose layout equals run R1's
(frozen design only). Flow figures are at ss_100C_1v60 in ``func`` on the
flow's own estimates and extraction. The clock and utilization figures come
from the project's own checks on the routed layout.

=======================================  ===============  ===============
figure                                   release 1.0      S6 layout
=======================================  ===============  ===============
placed standard cells (no fill or tap)   41,070           43,226
utilization, specification's count       49.7%            50.1%
placement: setup worst slack             +0.918 ns        +0.854 ns
placement: hold worst slack              +0.285 ns        +0.285 ns
global route: edges over the adjusted    1,001 (1,411)    872 (1,166)
capacity (tracks), all with free tracks
global route: setup, hold at ff          +1.013, +0.094   +1.036, +0.107
detailed route: violations               0                0
routed: setup, hold at ff                +1.375, +0.086   +1.437, +0.066
insertion at the latest register         3.286 ns         3.294 ns
core_clk skew                            0.396 ns         0.417 ns
worst clock-pin slew                     0.207 ns         0.223 ns
=======================================  ===============  ===============

Placement figures use ideal clocks. Global route overflowed nowhere in
either, since every edge over its adjusted capacity still had free tracks.
The spares cost 0.4 points of utilization and 2,156 placed cells (1,900
spares, 207 more scan enable buffers and 49 more from repair). Skew rose by
21 ps because the pads now stop short of the latest sink. The other figures
moved within the spread that any change of placement brings.
