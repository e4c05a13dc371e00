===========================================
S3: make signoff from a clean checkout
===========================================

``make signoff`` was run in a fresh clone of commit eef4c13: the flow from
synthesis to GDS and the hand-off views, the whole sign-off run with eight
cores, and the project's own checks, 39 minutes in all. The layout came out
identical to S2's (the same figures to the last digit), since every stage
runs with a pinned thread count.

Lines of the report::

    PASS  drc          3 of 3 items passed, 2116 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks passed, each with its self-test::

    PASS xcheck 12023 core and 3006 reg cycles, 256 words in, 256 cube and
         128 CFAR words out, no unknown control output
    PASS eco-dryrun banned 0, failing with scaled RC 0 endpoints and 19 nets,
         changes at least 19 of budget 2097
    PASS clock-check insertion 3.374 ns, skew 0.430 ns, clock slew 0.213 ns,
         worst over 6 pairs of mode and corner
    PASS utilization 49.6% run dpe (6_final.def)
    PASS scan-shift 9 chains shift 1217 pseudo-random bits out exactly their
         length later (core_clk chains 960 to 961 stages, reg_clk chain 82)

The clock check read the sign-off parasitics of this run, and its insertion
at the latest register (3.374 ns, midway between early and late) is within
the 3.5 ns limit but 24 ps over the plan's 3.35 ns target for the later
kit update. Not judged here: metal density, and the SoC grid's share of the
IR drop.
