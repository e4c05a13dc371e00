=================
Integration notes
=================

The DPE is one flat hard block, ``dpe``, placed once on the chip between the
range-FFT block on its north long edge and the CFAR block on its south long
edge. The SoC memory interconnect enters from the west.

Outline
=======

The die is 3,362.14 by 1,360.00 um and the core 3,341.90 by 1,338.24 um,
from 46% utilization at 2.5:1 (the specification, section Floorplan). The
outline is frozen with the RTL.

Pins
====

=====  =====================================================  ==============
edge   pins                                                   layer
=====  =====================================================  ==============
west   ``cube_rd_*``, ``cube_wr_*``                           met3
south  ``cfar_*``, ``core_clk``, ``core_rst_n``, at the       met2
       centre
east   ``csr_*``, ``reg_clk``, ``reg_rst_n``, scan ports      met3
=====  =====================================================  ==============

Signals use met1 to met4 only. Met5 belongs to the SoC above the block,
except for the block's own power straps.

Supplies
========

The block has one supply pair, ``VDD`` and ``VSS``, which feed the cells'
``VPWR`` and ``VGND`` and the SRAMs' ``vccd1`` and ``vssd1``. Its supply pins are the horizontal met5
straps of its grid, which the SoC joins from above. The static IR drop limit
of 3% is shared between the SoC's grid and the block's own, which is analysed
with the SoC feeding every met5 strap at the block edge.

Clocks and resets
=================

==============  =========  ==================================================
port            frequency  notes
==============  =========  ==================================================
``core_clk``    80 MHz     20 MHz in scan shift; enters at the south centre
``reg_clk``     20 MHz     asynchronous to ``core_clk``; shifts chain 8
``core_rst_n``  async      at least 4 ``core_clk`` cycles, both clocks running
``reg_rst_n``   async      at least 2 ``reg_clk`` cycles
==============  =========  ==================================================

Both resets are synchronized inside the block. ``test_mode`` bypasses the
synchronizers and must be 0 in functional operation, as must ``scan_en``.

Timing views
============

Port budgets are those of the specification: 5.6 ns outside the block on the
cube streams, 4.4 ns on the CFAR stream and 20 ns on the register port, all
counted from the mean clock arrival at the block's registers. The Liberty
views are written once a corner, each in a session of its own, from an SDC
without driving cells: ``ss_100C_1v60``, ``tt_025C_1v80`` and
``ff_n40C_1v95``. The SRAMs have a typical view only, so every figure that
passes through them is an estimate.

The SDF of each corner is written in a session of its own from the final
database, that corner's Liberty in the configuration's kit (the updated one
for all but the frozen design), the SRAM's typical view, the routed SPEF of
the corner and the same constraints as the views, with propagated clocks.
Each row holds the minimum and the maximum delay of the corner, so a chip
simulation takes the maximum at ss and the minimum at ff. Delays of arcs that
static timing leaves out, from inputs held by case analysis (``scan_en``,
``test_mode``) and from the resets, are written too. The SDF carries no
derate and no uncertainty, the SRAM's delays and checks are typical at every
corner, and crosstalk and IR drop are not in it. Select rows of the kit's
muxes are written twice (once for each sense of the arc) with the same
values. Rows from an asynchronous reset to an output leave the rising delay
empty, since a reset only clears. Every final netlist passes a simulation
with these files at both corners (doc/verification.rst, section Timing
simulation).

Hand-off sets
=============

``make handoff`` writes the frozen design's set under build/dpe/handoff,
``make eco`` the ECO's set under build/dpe_eco/handoff, ``make fix`` the
set of revision 2 under build/dpe_fix/handoff, ``make rev3`` the set of
revision 3 under build/dpe_rev3/handoff, ``make rev4`` the set of revision 4
under build/dpe_rev4/handoff, ``make grade`` the set of the 100 MHz grade
under build/dpe_100/handoff, and ``make compact`` that of the compact
derivative under build/dpe_compact/handoff. All seven hold the same files.

=============================  ===============================================
file                           contents
=============================  ===============================================
``dpe.odb``, ``dpe.def``       routed database, with fill
``dpe.gds``                    layout with the cells' and SRAMs' own GDS
``dpe.lef``                    abstract: signal pins, supply pins on met5, and
                               one obstruction over the die on every layer
                               that the block uses (li1 to met5)
``dpe_<corner>.lib``           timing view of each corner
``dpe.v``                      netlist
``dpe_<corner>.spef``          parasitics of each corner (max, nom and min
                               rules at ss, tt and ff)
``dpe_ss_100C_1v60.sdf``,      delays and timing checks of the netlist at the
``dpe_ff_n40C_1v95.sdf``       slow corner with max RC and at the fast corner
                               with min RC
``dpe_func.sdc``,              constraints of each mode
``dpe_shift.sdc``
``dpe_spares.tsv``             every spare cell: instance, cell, module,
                               origin in um and orientation
``dpe_spare_modules.tsv``      every spare module: its register's clock pin,
                               and the nearest leaf net of the free
                               ``core_clk`` branch, of the free ``reg_clk``
                               branch and of any ``core_clk`` branch, each
                               with its branch and distance in um
=============================  ===============================================

The abstract is read back with the kit's technology LEF alone once it is
written. The ECO's set differs in three ways. Its timing views are written
with the updated Liberty, which lacks the banned cells, and its SPEF comes
from the scaled extraction rules. Its database adds the ECO's few buffers and
resized cells (the specification, section Kit update), and its set carries
``dpe_changes.txt``, which counts the banned instances of each family and the
cells added, removed, resized and moved against the frozen layout. Ports, pin
shapes, the outline and the clock tree are the same in both, so the abstract
is the same too.

Release 1.1 adds the spare cells to the base layers. Its abstract has the
same outline, the same pin shapes and the same obstructions as release 1.0's.
Only the antenna figures that the abstract gives for 97 of the 277 pins
differ, because the routes and port buffers behind the pins moved.

Spare cells
===========

The layout carries 190 modules of spare cells for fixes in metal alone
(specification, section Spare cells). Every spare instance is named
``spare_m<module>_<role>`` and every module's tie net ``spare_m<module>_lo``,
so ``dpe_spares.tsv`` or a search for the prefix finds them in the database,
the DEF and the netlist. All are fixed, and their inputs are on their
module's tie net.

A fix cuts the inputs that it needs from the tie net and wires them and the
outputs on met1 to met4, leaving the cells, fill and taps where they are. A
spare register also needs its clock and reset. Its clock joins a leaf net of
the right clock and branch, which ``dpe_spare_modules.tsv`` lists for each
module with its distance, and its reset joins the domain's reset net. After
the fix, the layout is signed off again with a configuration whose [frozen]
table holds the base layers of this database, and the ECO's own timing run
decides whether a long route needs the module's buffer.

Revision 2
==========

Revision 2 is a metal-only fix on the kit update's routed database
(specification, section Revision 2). ``make fix`` writes its hand-off set
under build/dpe_fix/handoff, with the same files as the other two sets. For
the SoC it changes the following.

Registers
---------

``ID`` reads 0x44504502, and ``STATUS`` bit 5 is the sticky bit
``INPUT_HELD`` (interface description, section Registers). Software that
clears sticky bits by writing ``STATUS`` with bits 4 to 1 set leaves
``INPUT_HELD`` set until it also writes bit 5. Revision 1 reads 0x44504501 and
0 in bit 5.

Masks
-----

The fix changes six masks, mcon, met1, via, met2, via2 and met3, and no
other. The base layers, li1, via3, met4, via4 and met5 are the same as the
kit update's, shape for shape (``make fix-masks``, run F2).

Abstract and timing views
-------------------------

The abstract has the same outline, pin shapes, supply pins and obstructions
as the kit update's. Only the order in which the supply pins are written
differs, since the fix's database is read back from its DEF. The timing views
have the same 1,087 arcs. Against the kit update's views of release 1.3, 32
arcs of the ss_100C_1v60 view change by more than 5 ps (10 at tt_025C_1v80
and 7 at ff_n40C_1v95): setup arcs of register-port inputs and of
``cube_rd_valid``, which take the new logic, and a few output and hold arcs
near them (``eco/view_changes.py``):

==================================  ================  ===============
arc at ss_100C_1v60                 kit update (ns)   revision 2 (ns)
==================================  ================  ===============
``csr_write`` setup to ``reg_clk``  1.611             2.371
``csr_req`` setup to ``reg_clk``    3.107             3.316
``cube_rd_valid`` setup             2.044             2.117
``csr_addr[4]`` setup               4.262             4.345
``csr_rdata[10]`` clock to output   7.212             7.233
==================================  ================  ===============

Every arc stays far inside the port budgets of the specification (20 ns on
the register port, 5.6 ns on the cube stream).

Spare cells
-----------

Twelve spare cells of six modules (97, 106, 117, 139, 141 and 152) and the
``HI`` output of module 152's tie cell are used. ``dpe_spares.tsv`` of the
revision 2 set lists the 1,888 cells that are still free, and
``dpe_spare_modules.tsv`` the 189 modules whose register is free. Module
139's register is now ``INPUT_HELD``.

Revision 3
==========

Revision 3 is a metal-only fix on revision 2's routed database
(specification, section Revision 3), released in 1.7. ``make rev3`` writes its
hand-off set under build/dpe_rev3/handoff, with the same files as the other
sets. Its layout is the start of revision 4, which carries its changes.

Erratum D4 of revisions 1 and 2
-------------------------------

In revisions 1 and 2 a core reset that meets a crossing access after the core
has acknowledged it takes the acknowledge back, and the core performs the
access again after the reset. A ``STATUS`` read cut short in this way by a
core reset of minimum length can return a word that ``STATUS`` never held,
when a ``reg_clk`` edge meets the second answer (design review D4, interface
description, section Requests that meet). Every configuration released
before 1.7 carries it: the frozen design, the kit update's ECO, revision 2,
and the grade and the derivative of releases 1.4 to 1.6. Software on those
revisions can avoid it by not asserting ``core_rst_n`` while a ``STATUS``
read is outstanding, or by reading ``STATUS`` again after a core reset.

Registers and reset
-------------------

``ID`` reads 0x44504503. Nothing else in the register map changes. An access
that the core acknowledged before a core reset keeps its acknowledge and read
data through the reset and completes as without it. Both resets must be
asserted at power-up and after a scan test, with ``reg_rst_n`` falling no
later than ``core_rst_n`` rises, since the core side's copy of the request
and its acknowledge take a known value only from the register side's request
(interface description, section Resets). A SoC that asserts both resets
together at power-up meets this already.

Masks, abstract and views
-------------------------

The fix changes only the routing masks below met4. The base layers, li1, via3,
met4, via4 and met5 are revision 2's, shape for shape (``make rev3-masks``).
The abstract is revision 2's, byte for byte. The timing views keep their
1,087 arcs, and only the setup of ``csr_write`` to ``reg_clk`` changes by
more than 5 ps: 2.371 to 2.409 ns at ss_100C_1v60, 1.049 to 1.070 ns at
tt_025C_1v80 and 0.530 to 0.544 ns at ff_n40C_1v95
(``eco/view_changes.py``, run V1).

Spare cells
-----------

The ``mux2_2`` and the ``HI`` output of the tie cell of module 140 are used,
and the ``HI`` output of module 152's tie cell loses one of its loads. The fix
changes 9 pins on 8 nets, two of them new, and no cell (run V3).
``dpe_spares.tsv`` of the revision 3 set lists the 1,887 cells that are still
free, and ``dpe_spare_modules.tsv`` the 189 modules whose register is free.

Revision 4
==========

Revision 4 is a metal-only fix on revision 3's routed database
(specification, section Revision 4), and the revision that release 1.8
delivers. ``make rev4`` writes its hand-off set under build/dpe_rev4/handoff,
with the same files as the other sets. The 100 MHz grade and the compact
derivative are built from revision 4.

Erratum L1 of revisions 1 to 3
------------------------------

In revisions 1 to 3 ``CTRL.TABLES_READY`` = 0 holds input at any word, so a
clear of ``TABLES_READY`` while a bin is part-way through its load leaves that
bin part-loaded. ``STATUS.IDLE`` then stays 0, a table write is dropped and
sets ``TABLE_DROP``, and nothing moves until ``TABLES_READY`` is set again
(design review L1, interface description, sections Registers and Requests
that meet). The usual table sequence started in mid-bin therefore waits for
ever, and so does one started after a register reset in mid-bin, which clears
``CTRL``. Every configuration released up to 1.7 carries it: the frozen
design, the kit update's ECO, revisions 2 and 3, and the grade and the
derivative of releases 1.4 to 1.7. Software on those revisions must stop the
cube source at a bin boundary before it clears ``TABLES_READY``. After a
register reset in mid-bin it can set ``TABLES_READY`` again, so that the bin
completes, and stop the source at the next bin boundary before the sequence,
or assert a core reset, which drops every bin in the block.

Registers and reset
-------------------

``ID`` reads 0x44504504. Nothing else in the register map changes. A clear of
``TABLES_READY``, by a write or by a register reset, lets a bin that is
part-way through its load finish, and holds the next bin's first word. The
power-up order of the resets is revision 3's.

Masks, abstract and views
-------------------------

The fix changes only the routing masks below met4. The base layers, li1, via3,
met4, via4 and met5 are revision 3's, shape for shape (``make rev4-masks``).
The abstract is revision 3's, byte for byte. The timing views keep their
1,087 arcs. At ss_100C_1v60 41 arcs change by more than 5 ps, all of them on
the register port: the ``reg_clk`` minimum period goes from 5.102 to 5.160 ns,
and no other arc moves by more than 0.04 ns. At tt_025C_1v80 11 arcs and at
ff_n40C_1v95 one arc change by more than 5 ps (``eco/view_changes.py``, run
V4).

Spare cells
-----------

The ``inv_4`` and ``nand2_2`` of module 123 and the ``buf_4`` of module 116
are used, and module 152's ``mux2_2`` now serves ``ID`` bit 2. The fix changes
12 pins on 12 nets, three of them new, and no cell (run V4).
``dpe_spares.tsv`` of the revision 4 set lists the 1,884 cells that are still
free, and ``dpe_spare_modules.tsv`` the 189 modules whose register is free.

Release 1.3
===========

Release 1.3 rebuilds the clock trees to half the clock power (specification,
section Clock tree). The RTL, the synthesized netlist, the floorplan, the
pins, the placement, the power grid, the spare cells and the scan chains are
those of release 1.2. Timing repair after the tree chose other sizes and
buffers, so the routed netlist differs from release 1.2's. The kit update's
ECO and revision 2's fix are applied to the new base by their own stages. For
the SoC the three hand-off sets change as follows.

- Power on the workload at tt_025C_1v80: clock power 38.38 mW before, now
  given by the README's table for each set; the block's total falls by about
  the same amount.
- The abstracts keep the outline, pin shapes, supply pins and obstructions.
  Antenna figures differ on 232 of the 277 signal pins, since the nets at the
  pins were routed again.
- The timing views keep their 1,087 arcs. The ``core_clk`` tree's latency is
  0.20 to 0.29 ns shorter at ss_100C_1v60 (0.08 to 0.14 ns at ff_n40C_1v95),
  so its outputs come earlier and its inputs need to arrive earlier:

=======================================  ===================  ===================
arcs at ss_100C_1v60, frozen design      change               largest
=======================================  ===================  ===================
``core_clk`` clock to output, cube and   0.02 to 0.53 ns      ``cube_wr_data[25]``
CFAR streams                             earlier
``core_clk`` input setup                 0.03 to 0.45 ns      ``cube_rd_valid``
                                         longer
``core_clk`` input hold                  0.12 to 0.42 ns      ``cube_rd_valid``
                                         shorter
``reg_clk`` arcs                         -0.35 to +0.30 ns    ``csr_rdata[29]``,
                                                              ``csr_wdata[4]``
scan ports                               up to 1.34 ns        ``scan_in[2]``,
                                                              ``scan_out[4]``
=======================================  ===================  ===================

The kit update's and revision 2's views change by about the same amounts
against their release 1.2 views. The largest changes there are 0.50 ns
(kit update) and 0.53 ns (revision 2) on the setup of ``cube_rd_valid``, and
1.42 ns on the scan ports. The block's own sign-off holds every
port to the specification's budgets counted from the mean clock arrival at
its registers, so a SoC that times the block from these views needs no other
change. The chains' order and the place of revision 2's register are
unchanged. The scan data into that register now passes module 106's buffer.

100 MHz grade
=============

The 100 MHz grade is revision 4 with ``core_clk`` at 10 ns (specification,
section 100 MHz grade). It is a new layout on the updated kit, and its
hand-off set under build/dpe_100/handoff holds the same files as the others.
Releases 1.4 to 1.6 built it from revision 2 and release 1.7 from revision
3, and release 1.8 lays it out again from revision 4 with the same flow and
settings (run G8). The figures
below are those of release 1.6's layout (runs S13 and R9) where not marked
otherwise, and the README gives release 1.8's. For the SoC it differs from
revision 2's set as follows.

- Clock: ``core_clk`` at 100 MHz, with the same 0.4 ns setup and 50 ps hold
  uncertainty. ``reg_clk`` and scan shift stay at 20 MHz. The constraints of
  the set (``dpe_func.sdc``) carry the 10 ns period.
- Port budgets are unchanged in ns: 5.6 ns outside the block on the cube
  streams, 4.4 ns on the CFAR stream and 20 ns on the register port, counted
  from the mean clock arrival at the block's registers. Inside the block the
  cube streams keep at least 0.966 ns and the CFAR stream 1.423 ns of slack
  at ss_100C_1v60 (run S13).
- Timing views: the same 544 timing groups on the same pins, written at 10 ns
  a corner at a time. At ss_100C_1v60 the block's minimum ``core_clk``
  period is 9.03 ns (revision 2's view: 10.90 ns). Against revision 2's views
  the ``core_clk`` clock-to-output arcs move from 1.61 ns earlier to 0.80 ns
  later (``cfar_data[29]``, ``cube_wr_data[60]``), input setup from 1.84 ns
  shorter to 1.15 ns longer (``cube_rd_valid``, ``core_rst_n``) and input
  hold by -0.04 to +0.67 ns (``cfar_ready``, ``cube_rd_data[56]``), because
  the netlist and the clock tree are new. At ff_n40C_1v95 the moves are under
  0.56 ns. A SoC must time the grade from its own views.
- Power on the workload at tt_025C_1v80 and 100 MHz: 142.11 mW, of which 22.94 mW is the clock (revision 2 at 80 MHz: 119.38 and 18.32 mW) and 66.0 mW the nine SRAMs by the power check's count.
- Reset, scan and test behave as in revision 4. The core reset is released by
  twelve registers inside the block, which the SoC does not see.
- The abstract is a drop-in: outline, pin shapes and order, supply pins and
  obstructions are revision 2's. The antenna figures differ on 244 of the 277
  signal pins, because the nets behind the pins are new.
- The 190 spare modules stand where release 1.3 put them, and all 1,900 spare
  cells are free again, since revision 4's logic is in the grade's netlist.

Compact derivative
==================

The compact derivative is revision 4 at 80 MHz in the second SoC's 2:1 slot
(specification, section Compact derivative). It is a new layout on the updated
kit, and its hand-off set under build/dpe_compact/handoff holds the same files
as the others. Releases 1.5 and 1.6 built it from revision 2, and releases 1.7
and 1.8 lay it out again from revisions 3 and 4 with the same flow and
settings (runs A2 and A3). The figures below are those of release 1.6's layout
(runs S14 and R9) where not marked otherwise, and the README gives release
1.8's. For the SoC it differs from revision 2's set as follows.

- Outline: the die is 2,683.18 by 1,340.96 um (3,598,037 um2), the slot of
  2,683.2 by 1,341.6 um on the placement grid, and the core 2,662.94 by
  1,319.20 um from (10.12, 10.88).
- Pins: each interface keeps its edge and its pin order, on the same layers
  and at the same pitch. The cube pins lie on the west edge from y = 489.3
  to 845.6 um, the register port, reset, test and scan pins on the east edge
  from y = 526.0 to 808.9 um, and the CFAR pins with ``core_clk`` and
  ``core_rst_n`` at the middle of the south edge, from x = 1,307.6 to
  1,375.6 um.
- Supplies: ``VDD`` and ``VSS`` on the horizontal met5 straps of the grid,
  1.6 um wide and 27.2 um apart for each net, across the whole core width.
  The block's own static drop is 0.033% with the SoC feeding every strap
  (run S14).
- Obstructions: li1 to met4 over the whole core, met5 beside the supply
  straps. Signals use met1 to met4 only.
- Timing views: the same 544 timing groups on the same pins, written at
  12.5 ns a corner at a time. At ss_100C_1v60 the block's minimum
  ``core_clk`` period is 11.01 ns (revision 2's view: 10.90 ns). Against
  revision 2's views the ``core_clk`` clock-to-output arcs move from 1.58 ns
  earlier to 0.22 ns later (``cfar_data[29]``, ``cube_wr_valid``), input
  setup by -0.06 to +0.35 ns and input hold by -0.16 to +0.33 ns, and the
  ``reg_clk`` arcs by up to 1.41 ns, because the layout and the clock tree
  are new. A SoC must time the derivative from its own views. Inside the
  block the cube streams keep at least 1.948 ns (``cube_rd_valid`` into the
  reader's chirp counter) and the CFAR stream 2.812 ns (``cfar_ready`` into
  its skid buffer) of setup slack at ss_100C_1v60, on run S14's extraction.
- Power on the workload at tt_025C_1v80 and 80 MHz: 117.77 mW, of which
  17.88 mW is the clock and 60.07 mW the nine SRAMs by the power check's
  count (revision 2 in release 1.3: 119.38 and 18.32 mW).
- Function, registers, ``ID``, reset lengths, scan and test behave as in
  revision 4. The 154 spare modules hold 1,540 cells, all free.
