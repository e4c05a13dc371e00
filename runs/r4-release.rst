=============================================
R3 and R4: release 1.2, from a clean checkout
=============================================

``make signoff SIGNOFF_OPTIONS=--release`` was run in fresh clones with an
empty home folder. It rebuilt the frozen design from synthesis, the ECO of
the kit update and revision 2's fix, each to its hand-off set, ran the
sign-off command with ``--release`` on the three configurations side by
side, the own checks of each, the ECO's change count, the equivalence of the
ECO's and the fix's netlists and the fix's mask check.

R3, commit 56c6489
==================

R3 took 52 minutes and exited 2. The frozen design and the ECO gave SIGNOFF
PASS, and every own check, both equivalence runs and the mask check passed.
The fix's configuration failed one check:

.. code-block:: text

    FAIL  record       14 of 15 items passed, 0 s
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL dpe_fix (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The ``--record`` run after S8 had covered only the checks that give the other
figures. A run of slack, exceptions and constrained with ``--record`` added
the four, with the values that S8 and R3 measured (commit 2daf765).

R4, commit 2daf765
==================

R4 took 47 minutes on this machine and exited 0. The three DEFs came out
byte-identical to those of runs S6, S7 and F2, and every figure of the three
sign-off reports equals those of S6, S7 and S8 but the simulators' run times.

.. code-block:: text

    SIGNOFF PASS dpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dpe_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       8 of 8 items passed, 320 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dpe_fix: 31 passed; not applicable: rebuilt, levels, faults
    PASS clock-check insertion 3.354 ns, skew 0.425 ns, clock slew 0.226 ns, worst over 6 pairs of mode and corner
    PASS scan-shift 9 chains shift 1217 pseudo-random bits out exactly their length later (core_clk chains 960 to 961 stages, reg_clk chain 82, 7766 stages in all)
    PASS masks: unchanged nwell diff tap poly licon1 li1 nsdm psdm npc hvtp via3 met4 via4 met5

=====================================  ===========  ===========  ===========
figure                                 dpe          dpe_eco      dpe_fix
=====================================  ===========  ===========  ===========
setup worst slack, ss (ns)             +1.437       +1.387       +1.387
hold worst slack, ff (ns)              +0.066       +0.073       +0.073
core_clk mean insertion, ss (ns)       3.104        3.162        3.162
insertion at the latest register (ns)  3.294        3.354        3.354
skew, ss (ns)                          0.417        0.426        0.426
register clock-pin slew, tt (ps)       80.3         82.8         82.8
power at tt on the workload (mW)       138.5        139.9        139.9
static IR drop, VDD                    0.035%       0.035%       0.035%
registers                              7,765        7,765        7,766
cells changed, nets rerouted           -            0, 0         0, 32
DRC markers, LVS                       0, clean     0, clean     0, clean
=====================================  ===========  ===========  ===========

Against release 1.1 (run R2) the frozen design's and the ECO's figures are
unchanged. Revision 2 adds one register and 32 rerouted nets, and changes no
figure of the table beyond the third decimal.

Every own check and its self-test passed for the three layouts: the reset
check on the RTL (the patched RTL for revision 2) and on the synthesized or
final netlist, the dry run, the clock check, utilization (50.1%) and the scan
shift through all nine chains. The ECO's netlist was proved equal to the RTL
and the fix's to the patched RTL. The ECO changed 0 of 43,226 cells.

Not judged by these runs: metal density, the SoC grid's share of the IR drop,
and SRAM timing and power beyond their typical-only views.
