==================================================================
D2: two extractions of one layout, and the dry run on the true one
==================================================================

The flow's final report listed 11 data and scan nets with a transition of
1.35 to 1.42 ns, over the SDC's 1.35 ns, and the dry run D1 found 3 such nets
with the kit's RC, while sign-off's electrical check passed on the same routed
layout (run S3). Both the flow and the dry run extracted inside the router's
session, with the same rules file and corner as sign-off.

The net ``u_fft.engines[1].u_engine.out_a[9]`` was taken through each step on
the S3 layout at ss_100C_1v60 with the max rules. Timing the router's own SPEF
and sign-off's SPEF in either timer showed that the timers agree, and that the
difference is in the extraction:

=============================================  ==========  ===========  ===========
extraction, then timer                         net C (fF)  slew (ns)    setup WNS
=============================================  ==========  ===========  ===========
router's extractor, router's timer             86.4        1.423        0.762
OpenROAD's extractor, no cut resistances       78.3        1.306        0.848
sign-off's SPEF, OpenROAD's timer              78.3        1.307        0.848
sign-off's SPEF, router's timer                78.3        1.307        0.848
=============================================  ==========  ===========  ===========

The router's extractor reads about 10% more capacitance on this long net than
OpenROAD's, which sign-off runs. Rules file, corner and RC scaling were the
same in every row, and the SRAM pins play no part (the net ends on flops and
gates). Sign-off also sets the resistance of each cut layer (mcon 9.3, via
4.5, via2 and via3 3.41, via4 0.38 ohm), which the technology LEF leaves out.

Fix. Extraction is now a stage of its own in OpenROAD with those cut
resistances (``flow/extract.tcl``), and the final report, the hand-off SPEF
and the clock check read its SPEF, which equals sign-off's but for the date
line. The dry run extracts in the same way. No net is then over 1.35 ns with
the kit's RC, so the frozen flow's repair has nothing left to fix. The five
nets that the scaled RC puts over the limit are the ECO's.

Dry run on the S3 layout, ss_100C_1v60 and ff_n40C_1v95, func mode:

=================================  ==========  ==========  ==========  ==========
figure                             D1 kit      D1 scaled   D2 kit      D2 scaled
=================================  ==========  ==========  ==========  ==========
setup worst slack, ss (ns)         0.762       0.722       0.848       0.815
hold worst slack, ss (ns)          0.286       0.280       0.258       0.249
hold worst slack, ff (ns)          0.083       0.084       0.074       0.071
nets over the slew limit           3           19          0           5
nets over the load limit           0           2           0           0
=================================  ==========  ==========  ==========  ==========

The dry run now also measures the clock tree at ss (core_clk, both modes
alike):

=========  ==================  ==========  =======  ================  =================
RC         insertion, latest   mean        skew     worst sink slew   worst tree slew
=========  ==================  ==========  =======  ================  =================
kit        3.374 ns            3.203 ns    0.430    0.139 ns          0.213 ns
scaled     3.440 ns            3.262 ns    0.440    0.142 ns          0.220 ns
=========  ==================  ==========  =======  ================  =================

The scaled tree stays within the 3.5 ns limit but is 90 ps over the
specification's 3.35 ns target. The derivation's hand check, from the report::

    met1 layer RC capacitance (pF/um)         0.000172375 x 1.10 = 0.000189613  derived 0.000189613
    met3 Metal 4 OVER 0 at 0.3 um, coupling    0.00011051 x 1.06 = 0.000117141  derived 0.000117141
    met3 Metal 4 OVER 0 at 0.3 um, fringe     1.02879e-05 x 1.06 = 1.09052e-05  derived 1.09052e-05

The scaled SPEFs have no sign-off run to compare with until the ECO's own. The
tt corner is not timed by the dry run.
