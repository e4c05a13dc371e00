=====================================================
G1: trial of revision 2 at 10 ns on the updated kit
=====================================================

Revision 2's RTL, without the grade's patch, was synthesized on the updated
kit at a ``core_clk`` period of 10.0 ns and taken through every stage of the
released flow to a routed and extracted layout in release 1.3's core, with
scan flops, clock gates, the 0.4 ns setup uncertainty and the 5% derates. The
sign-off command's timing and power checks were then run on that layout. Run
before the grade's configuration was committed, on commit e57cd91 with the
changes of 7028e5a, 746fcb0 and 086d820 in the work tree.

No endpoint fails at 10 ns. Synthesis at the shorter period builds faster
adders and compression trees, and repair after the tree holds every path to
its 0.3 ns margin:

.. code-block:: text

    [FLOW-040] 34188 cells, 7766 of them registers, area 2063843.6; the clock of 10.00 ns is met with
               0.06 ns to spare, by an estimate of the layout
    core 3341.90 x 1338.24 um, die 3362.14 x 1360.00 um, cells 347431 um2, macros 1716413 um2, utilization 46.1%
    func_slow    setup_wns   0.585 setup_tns     0.000 hold_wns   0.408 hold_tns     0.000     (global route)
    func_fast    setup_wns   2.914 setup_tns     0.000 hold_wns   0.110 hold_tns     0.000
    figures: power_mw=142.37 period_ns=10 setup_slack_ns=0.93058 hold_slack_ns=0.053533     (sign-off)

Endpoints within 2.5 ns of failing at global route, at ss in ``func``, by
unit (the flow's timing on global-route parasitics):

=============================  ======  ======  ======  ==========
unit                           < 0.5   < 1.0   < 2.5   worst (ns)
=============================  ======  ======  ======  ==========
engines                        0       182     440     0.59
aligner                        0       9       78      0.64
reader                         0       36      195     0.67
sequencer                      0       1       8       0.69
recompressor                   0       53      95      0.70
cube skid buffer               0       31      130     0.77
CFAR skid buffer               0       2       68      0.81
ports                          0       2       56      0.81
banks                          0       3       709     0.82
gather                         0       2       392     0.91
crossbar                       0       0       313     1.47
core reset release, recovery   0       0       2       1.68
block exponent unit            0       0       64      2.09
=============================  ======  ======  ======  ==========

The worst paths at sign-off, at ss in ``func``:

========================================================================  ==========
path                                                                      slack (ns)
========================================================================  ==========
``engines[1].add_difference_i[7]`` to ``compress_sum_i[19]``              0.931
``engines[1].add_sin[11]`` to ``compress_sum_q[20]``                      1.006
``u_core_rst.delayed_n[1]`` to ``banks[5].return_valid`` (recovery)       2.011
``u_core_rst.delayed_n[1]`` to ``u_cube_skid.out_data[12]`` (recovery)    3.689
========================================================================  ==========

The engines' compression stage, which the 80 MHz layout put at 1.458 ns of
slack at 12.5 ns, keeps 0.93 ns at 10 ns. The SRAM paths at global route are
read 2.00 ns (table SRAM to ``win_data``), address 5.50 ns and write data
5.48 ns, on the typical-only view with its 10% derate (estimates). Hold at
ff_n40C_1v95 is +0.054 ns at sign-off. Clock power on the workload at 100 MHz
is 23.38 mW at sign-off, skew 0.473 ns.

Decision: no pipeline stage and no retiming. The one change is the
distribution of the core reset's release, whose single register
(``delayed_n[1]``) reached 564 registers over the whole outline through a
buffer tree that repair built (runs G2 and G3).

Not run on this layout: the sign-off checks other than timing and power, and
the own checks.
