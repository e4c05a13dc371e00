=================================
D1: ECO dry run of the kit update
=================================

``make eco-dryrun`` derived the kit update from the installed kit (Liberty
at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 without 22 cells of the banned
families, wire capacitance +10% on li1 to met2 and +6% on met3 and met4 in the
layer RC and in the min, nom and max extraction rules) and timed the routed
layout of commit 5ed88ba (flow with the balanced clock tree) with both RC
sets, in 25 s.

=========================  =======  ==========
figure                     kit RC   scaled RC
=========================  =======  ==========
banned instances           0        0
setup worst slack, ss      0.762    0.722 ns
hold worst slack, ss       0.286    0.280 ns
hold worst slack, ff       0.083    0.084 ns
nets over the slew limit   3        19
nets over capacitance      0        2
=========================  =======  ==========

The update therefore needs at least 19 changes against a budget of 2,097 (5%
of 41,952 instances without fill, taps and decap). Setup loses 40 ps at the
worst path, well inside the 0.3 ns margin that the plan asks for. The slew
failures are against the SDC's 1.35 ns data transition limit (10% under
Liberty's), on long nets such as ``u_fft.engines[1].u_engine.out_a[9]``
(margin -0.183 ns with the scaled RC); three of them already miss that margin
with the kit's RC in this script's extraction, while sign-off's electrical
check of run S1 passed. The count is a lower bound: one change for each
banned instance, failing endpoint or failing net.
