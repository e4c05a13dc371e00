============================================================================
A1 and S14: the compact derivative's first macro plan, routed and signed off
============================================================================

The trial took revision 2's RTL, synthesized on the updated kit at 12.5 ns,
into the 2:1 slot on the first macro plan (specification, section Compact
derivative): five SRAMs in the north row with 30 um side channels and 51 um
gaps, the south banks under the north ones, the north row unmirrored and the
south row mirrored so that port 0 faces the spine, and port 1's capture
registers at their pins in the edge channels. Scan flops, clock gates, the
0.4 ns setup uncertainty and the 5% derates were in. Run on commit 7f48c5b
with the changes of ce0b7d4, bb5a4c8 and c929095 in the work tree.

Synthesis gave the same netlist as revision 2's reference synthesis, byte
for byte, with 341,176 um2 of standard cells:

.. code-block:: text

    core 2662.94 x 1319.20 um, die 2683.18 x 1340.96 um, cells 341176 um2, macros 1716413 um2, utilization 58.6%
    spares: 154 modules, 1540 cells, planned reach 140.9 um, module centres at most 1.74 um off plan

The first count of spare modules (190, release 1.3's) stopped the spare
stage, since release 1.3's rule gives 154 modules in the smaller outline:
``the floorplan gives 154 spare modules, the plan 190``. The settings now
hold 154.

Global route
------------

The global route closed with no overflow at the layers' real capacity. Its
adjusted capacity, which keeps 45%, 35%, 10% and 10% of the met1 to met4
tracks for detailed routing, was exceeded on 1,503 gcell edges by 1,565
tracks, all with free tracks (release 1.3's frozen design: 1,388 edges by
1,984). The congestion report's 1,239 entries are 87% horizontal, and the
heaviest lie in the spine between x = 1,600 and 1,800 um, where the banks'
port 0 logic meets the engines east of the centre. Timing on global-route
parasitics at ss in ``func``, by unit, for endpoints within 2.5 ns:

=============================  ======  ======  ==========
unit                           < 1.0   < 2.5   worst (ns)
=============================  ======  ======  ==========
aligner                        0       30      1.16
reader                         0       90      1.27
engines                        0       224     1.29
cube skid buffer               0       67      1.51
recompressor                   0       85      1.56
CFAR skid buffer               0       19      1.56
ports                          0       1       2.00
crossbar                       0       8       2.25
sequencer                      0       1       2.26
gather                         0       1       2.46
=============================  ======  ======  ==========

.. code-block:: text

    func_slow    setup_wns   1.159 setup_tns     0.000 hold_wns   0.337 hold_tns     0.000
    func_fast    setup_wns   4.703 setup_tns     0.000 hold_wns   0.072 hold_tns     0.000

With no overflow and 1.16 ns of setup slack the plan went on to detailed
routing unchanged. The layout picture of the placement is runs/place-a1.png.
No picture of the global route's congestion was made: OpenROAD's heat map
stayed empty in a session read from the DEF, so the report's entries were
binned by place instead.

Routing and sign-off
--------------------

Detailed routing ended with no violation, and the flow's timing on the
sign-off extraction gave setup +1.490 ns at ss and hold +0.064 ns at ff.
The busiest gap between SRAMs, between the table and bank 2, carries 81 nets
across its middle, and the gaps beside banks 0 and 1 carry 6 and 13, because
the read data of banks 0 and 1 run east along the north edge channel to the
engines. No wire crosses an SRAM.

The sign-off command's run S14 on that layout passed every check but the
record, which had no row for the derivative yet:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 1425 s
            note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... die_area_um2=3.598e+06 ... power_mw=117.77 period_ns=12.5 setup_slack_ns=1.4921 hold_slack_ns=0.055004 ...
    SIGNOFF FAIL dpe_compact (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

=====================================  ==============  ================  ==========
figure                                 S14 (compact)   release 1.3,      limit or
                                                       revision 2        goal
=====================================  ==============  ================  ==========
die (um2)                              3,598,037       4,572,510         3.564 to
                                                                         3.600 M
setup at ss, ``func`` (ns)             +1.492          +1.602            0
hold at ff (ns)                        +0.055          +0.056            0
clock power at tt (mW)                 17.88           18.32             19.2
total power at tt (mW)                 117.77          119.38            119.4
skew (ns)                              0.569                             0.7
IR drop, worst rail                    0.033%                            3%
routed wire (mm)                       2,969           3,360
li1 clear area                         0.570           0.474 (frozen)    0.4
=====================================  ==============  ================  ==========

The own checks on the same layout passed: clock check (insertion 3.212 ns,
skew 0.570 ns, clock slew 0.268 ns), SRAM slack (read 2.939, address 9.085,
write 8.238, select 8.695 ns at ss, estimates on the typical view), the
four-state check on RTL and netlist, the kit-update check (no banned cell),
routed utilization 62.5% by the project's count, and the scan shift through
nine chains of 7,766 stages. The SRAM check needs sign-off's extraction in
the configuration's own folder and failed at first for that reason alone,
since S14 wrote to another, and passed when pointed at it.

Recorded sign-off
-----------------

The flow rebuilt the layout after the settings' placed-utilization limit of
the floorplan check changed (review finding K1), and the final DEF came out
byte-identical to A1's
(``d6081c2d8d08cd9047c769b775e4241c086274c0623bc89c2ff42ecdcc708402``). Run
S15 signed it off again with ``--record``, which wrote the derivative's rows
of runs/signoff.csv, and gave the figures of S14 exactly:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 1471 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpe_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The final netlist is equivalent to revision 2's RTL (``make
compact-final-equiv``), and the early sign-off of the placed layout passes.
The mutants that survive are revision 2's five, with the same reasons.

Not judged by these runs: density in windows, the SoC grid's share of the IR
drop, and SRAM timing and power beyond their typical-only views. Only one
macro plan was routed, since it met every target; no plan was tried at the
368,000 um2 synthesis budget.

