=================================================
S5: whole sign-off run of the ECO configuration
=================================================

The ECO (run E2) of the S4 layout was judged by the whole sign-off run of
signoff/dpe_eco.toml with eight cores (37 minutes), which times every mode at
every corner with the updated Liberty and extracts with the scaled rules. Its
``--record`` wrote the configuration's rows of runs/signoff.csv::

    PASS  slack        45 of 45 items passed, 158 s
    PASS  clocks       16 of 16 items passed, 218 s
    PASS  frozen       7 of 7 items passed, 268 s
    PASS  lvs          10 of 10 items passed, 804 s
    PASS  drc          3 of 3 items passed, 1419 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS dpe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found ports, pins, pin order, outline, logic, clock tree and
placement unchanged, with no cell added, removed, resized or moved
(``eco_changed_pct`` 0). It counted 14 nets rerouted: the repair drops the
wires of 24 nets on cells that it shifts and that the stage then puts back, and
the router wires them again, partly on other tracks. The project's own checks
passed on this layout too, the clock check on the scaled parasitics (3.348 ns
at the latest register, skew 0.407 ns), the scan shift through all nine chains
of the ECO's netlist and the reset check on it, and the ECO's netlist was
proved equal to the RTL by the equivalence check.

=====================================  ===========  ===========
figure                                 S4, frozen   S5, ECO
=====================================  ===========  ===========
setup worst slack, ss (ns)             +1.375       +1.338
hold worst slack, ff (ns)              +0.088       +0.089
core_clk mean insertion, ss (ns)       3.123        3.182
skew, ss (ns)                          0.397        0.407
register clock-pin slew, tt (ps)       75.5         77.5
wire capacitance at ss (pF)            not read     721.7
power at tt on the workload (mW)       138.2        139.6
static IR drop, VDD                    0.035%       0.035%
=====================================  ===========  ===========

No banned cell is a goal that sign-off can hold, since it gives no count of
cells by family. The updated Liberty has no banned cell, so a banned instance
would have no timing view at any corner, and eco/changes.py counts them in the
ECO's DEF and netlist (0 of each family).
