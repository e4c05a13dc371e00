===============================================
C1 and C2: clock power of the frozen design
===============================================

Release 1.3 recovers clock power in the clock stage alone. The netlist up to
the tree, the floorplan, the placement and the scan chains are those of
release 1.2 (the stitched DEF is byte for byte the same), so every figure
below comes from flow/cts.tcl and the settings of its stage. The plan is in
the specification, section Clock tree.

Each idea was judged at the tree stage, with the flow's own power estimate
(flow/clock_power.tcl, typical corner, each gate open for its share of the
workload) and the stage's latest sink at ss (late, with the 5% derate, on
placement estimates), and only two were routed. The estimate was checked
against sign-off's power check twice:

===========================  =============  =============
layout                       estimate (mW)  sign-off (mW)
===========================  =============  =============
release 1.2 (run R4)         38.30          38.38
C1                           21.48          21.55
C2                           17.64          17.57
===========================  =============  =============

Trials at the tree stage
========================

=====================================================  ==========  ===========  ===========
tree                                                   clock (mW)  latest (ns)  taken
=====================================================  ==========  ===========  ===========
release 1.2's tree                                     38.30       3.381        no
leaves and terminals sized by load, terminal boxes     20.89       3.340        routed as
of 80,000 um2, clkinv_8 on short pieces, the parity                             C1
buffer at the first level
halvings skipped where a branch's leaves fit one       19.65       3.373        no
terminal
inverters every 700 um on feeds and trunk              19.31       3.457        no
each branch in the box of its own sinks (fitted        18.33       3.374        no
boxes), a buffer of a gate's delay on the free branch
fitted boxes, the free branch straight from the trunk  17.48       3.173        yes
as above, pads 0.10 ns short of the latest sink        18.40       3.183        no
as above, clkinv_16 on every piece                     18.42       3.122        no
as above without the skipped halvings                  17.59       3.173        routed as
                                                                                C2
=====================================================  ==========  ===========  ===========

Sizing by load (C1) took the leaves from 1,034 clkbuf_16 to 495 buffers, of
which most are clkbuf_8, and halved the estimate. It left the level
inverters: every branch still halved the whole region from the centre, and
253 of the 311 level inverters belonged to gated branches that crossed the
spine to reach a few hundred registers. A buffer of about a gate's delay on
the free branch was meant to save pads, and it saved some, but the free
branch's tree is the deepest, so it then held the latest sink.

Fitted boxes cut the level inverters from 311 to 106 and the level wire from
82 to 25 mm. The compact branches (engines, recompressor, gather, register
file) need one or two halvings in their own box, the banks three or four. The
buffer on the free branch was dropped, which took the latest sink from 3.374
to 3.173 ns, since the free branch's paths are the longest and the pads now
lift the gated ones. Skipped halvings paid with a common box and not with
fitted ones (0.04 mW), and they made strip terminals drive 500 um of wire, so
they were removed. Pads 0.10 ns short of the latest sink in place of 0.15
added 124 pad pairs for 0.8 mW.

Routed trials
=============

Both went through the flow to the routed, filled layout, and sign-off's
power and timing checks ran on each, C2 also its clock and electrical
checks. The own clock check read sign-off's parasitics (C1's slow corner from
the flow's extraction).

=================================  ============  ============  ============
figure                             release 1.2   C1            C2
=================================  ============  ============  ============
clock power, tt (mW)               38.38         21.55         17.57
power (mW)                         138.46        121.64        117.57
clock cells                        2,460         1,313         996
clock cell area (um2)              60,750        26,622        19,853
clock wire, routed (mm)            218.9         199.6         161.1
insertion at the latest register,  3.354         3.260         3.105
midway, ss (ns)
late with the derate, ss (ns)      3.522         3.423         3.260
skew, ss (ns)                      0.426         0.463         0.513
setup worst slack, ss (ns)         +1.437        +1.653        +1.545
hold worst slack, ff (ns)          +0.066        +0.058        +0.072
hold buffers                       45            134           62
=================================  ============  ============  ============

Release 1.2's figures are from run R4's frozen design (sign-off's power check
and the own clock check) and its layout; clock cells include the 17 gates.
C1's extra hold buffers came from the buffer on the free branch, which made
the free registers later than their gated neighbours in the scan chains.
C2's sign-off figures: clock slew 127 ps at the typical corner (limit 150),
port skew 0.242 ns, the clock and electrical checks passed.

By part, C2 against release 1.2 (sign-off's power check, grouped by the
tree's cell names; C2 by the flow's estimate on the routed layout):

=========================  ==============  ======  ==========  ======
part                       release 1.2     mW      C2 cells    mW
                           cells
=========================  ==============  ======  ==========  ======
leaves                     1,034           16.83   495         10.25
level inverters            590             12.39   106         2.32
terminal inverters         289             4.29    98          1.98
pads                       424             3.19    144         0.64
feeds                      33              0.86    66          1.76
trunk, tops, followers,    90              0.82    87          0.69
gates and ``reg_clk``
=========================  ==============  ======  ==========  ======

Picture
=======

clock-s6-s9.png shows the clock nets of release 1.2's layout (run S6) above
those of the committed tree (run S9), each the flow's ``make route-picture``
view of the clock nets, stacked with a caption each by ImageMagick's
``convert -splice -annotate`` and ``-append``. The band of parallel level
wires along the spine is gone, and each branch's wiring stays in the box of
its own registers.

After the review
================

The review of the plan (design review, finding K1) showed that a later fix
could not hang a spare register on its nearest free leaf within the typical
corner's 150 ps clock pin slew at about 56 modules, since C2 made many of
those leaves clkbuf_8 or loaded a clkbuf_16 near its limit. The stage now
keeps room for the register and its wire on the leaf of the free sink nearest
each spare register within 250 um (137 registers), within 115 fF on a
clkbuf_16. That cost 0.49 mW at the tree stage, and clkinv_8 terminals up to
100 fF won back 0.21 mW:

=====================================================  ==========  ===========
tree                                                   clock (mW)  latest (ns)
=====================================================  ==========  ===========
C2                                                     17.59       3.173
room on the leaves nearest spare registers             18.08       3.174
as above, clkinv_8 terminals up to 100 fF (S9)         17.87       3.170
=====================================================  ==========  ===========

Not checked on these trials: the whole sign-off run, the kit update's ECO and
revision 2's fix. Those ran on the committed flow (record S9 to S11), where
sign-off's power check gave 17.87 mW for the frozen design.
