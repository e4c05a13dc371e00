=====================================================
S6 and S7: whole sign-off runs of release 1.1
=====================================================

The frozen design with its spare cells (commit 092a5d8, the flow's final
layout of record P2 to P5) was judged by the whole sign-off run of
signoff/dpe.toml (S6), and the ECO of the kit update on it by the whole run of
signoff/dpe_eco.toml (S7, commit 9671dea), each on eight cores, one after the
other. Both ran with ``--record`` and wrote their rows of runs/signoff.csv::

    PASS  slack        45 of 45 items passed, 336 s
    PASS  clocks       16 of 16 items passed, 483 s
    PASS  drc          3 of 3 items passed, 1704 s
    SIGNOFF PASS dpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 318 s
    PASS  drc          3 of 3 items passed, 1805 s
    SIGNOFF PASS dpe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The structure, equivalence, RTL and gate-level simulation checks passed with
the 1,900 spare cells in the final netlist and no [[allow]] entry for them, so
none is listed. The constraint check passed with the spare registers' clocks
tied off.

The ECO swapped nothing, changed no cell and put back the 18 wires that hold
repair dropped, and the frozen check counted no cell added, removed, resized
or moved and no net rerouted. The project's own checks passed on both
layouts: the reset check on the RTL and on the synthesized (frozen) or final
(ECO) netlist, the dry run, the clock check, utilization and the scan shift
through all nine chains, with the 190 spare registers left out as tied off.
The ECO's change count passed (0 of 43,226 cells, 0 spares changed) and its
netlist was proved equal to the RTL.

=====================================  ===========  ===========  ===========
figure                                 R1, frozen   S6, frozen   S7, ECO
=====================================  ===========  ===========  ===========
setup worst slack, ss (ns)             +1.375       +1.437       +1.387
hold worst slack, ff (ns)              +0.088       +0.066       +0.073
core_clk mean insertion, ss (ns)       3.123        3.104        3.162
insertion at the latest register (ns)  3.286        3.294        3.354
skew, ss (ns)                          0.397        0.417        0.426
register clock-pin slew, tt (ps)       75.5         80.3         82.8
placed cells                           41,070       43,226       43,226
utilization, specification's count     49.7%        50.1%        50.1%
power at tt on the workload (mW)       138.2        138.5        139.9
static IR drop, VDD                    0.035%       0.035%       0.035%
=====================================  ===========  ===========  ===========

Insertion at the latest register comes from the project's clock check, the
other clock figures from sign-off. Not judged: metal density, the SoC grid's
share of the IR drop, and SRAM timing and power beyond their typical-only
views. The abstract's pin shapes and obstructions equal release 1.0's, and
its antenna figures differ on 97 of 277 pins (integration notes).
