===============================================================
G2 to G6, S12 and S13: the 100 MHz grade, routed and signed off
===============================================================

The grade is revision 2's RTL with one patch, the core reset released by one
register a region (specification, section 100 MHz grade), laid out by the
released flow on the updated kit at 10 ns in release 1.3's core. Each run
below changed one thing, judged at global route, and the routed runs were
timed by the sign-off command.

=====  ============================================  ===========  ============  ===========  ==========  ==========
run    change                                        setup at ss  hold at ff    read slack   recovery    clock
                                                     (ns)         (ns)          at ss (ns)   at ss (ns)  power (mW)
=====  ============================================  ===========  ============  ===========  ==========  ==========
G1     revision 2's RTL (record G1)                  0.931 S      0.054 S       2.00 R       2.011 S     23.38 S
G2     twelve release registers                      0.858 S      0.075 S       2.210 S      4.446 S     23.35 S
G3     release registers placed by region            0.582 R      0.113 R       2.09 R
G4     ``rst_n`` kept for the proofs, routed         0.828 F      0.098 F                                23.23 E
G5     SRAM capture registers of both ports at       0.577 R      0.107 R       3.28 R                   24.40 T
       their pins
S12    G5 routed and signed off                      0.966 S      0.063 S       3.264 S                  24.23 S
G6     capture registers of port 1 only              0.659 R      0.106 R       2.42 R                   23.10 T
S13    G6 routed and signed off                      0.966 S      0.055 S       2.545 S      4.931 S     22.94 S
=====  ============================================  ===========  ============  ===========  ==========  ==========

S: the sign-off command's figures on its own extraction; F: the flow's
timing of the routed layout on the extraction that sign-off uses; R: the
flow's timing at global route; E and T: the flow's clock power estimate on the
routed layout and at the tree stage. Recovery is the core reset's release,
read slack the worst SRAM read path (typical view with its 10% derate, an
estimate).

G2 passed every sign-off check but the record, which had no row for the
grade yet: SIGNOFF FAIL on ``record`` alone, clock power 23.35 mW, skew 0.560
ns, DRC and LVS clean. Its twelve release registers, however, sat at the die
centre (x 1,418 to 1,779 um), next to their common driver, so each release
net still crossed the die through repair's buffers (review finding H1). G3
moves each copy and its test multiplexer to the centre of the registers that
its net reaches after global placement:

.. code-block:: text

    place: u_core_rst.released_n\[0\]$_DFF_P_ and 2 cells at (1188.4, 768.2) um, 37 registers
    place: u_core_rst.released_n\[1\]$_DFF_P_ and 21 cells at (1567.4, 684.9) um, 240 registers
    place: u_core_rst.released_n\[2\]$_DFF_P_ and 8 cells at (930.1, 420.4) um, 114 registers

The revision 2 proof ``input_held`` taps the top level's ``rst_n`` with one
bit, and failed on the twelve-bit vector of G2 (``tap rst_n and signal
gold.rst_n differ in width``). G4 names the vector ``region_rst_n`` and keeps
``rst_n`` as the core side of the register port's copy, and all sixteen
proofs pass. The netlist is otherwise that of G3.

In G3 the SRAM read capture registers lay up to 826 um from their macros
(bank 4 and bank 0), since placement pulls them toward the logic that they
feed (review finding H3). G5 moves each register that an SRAM output pin
reaches, with the multiplexer before it, to that pin after global placement.
Distance from the macro after legalization, worst and mean:

===========  ===========  ===========
macro        G3 (um)      G5 (um)
===========  ===========  ===========
bank 0       647, 312     16, 9
bank 4       826, 407     15, 10
bank 3       170, 80      16, 9
bank 7       174, 83      18, 11
others       57 or less   18 or less
===========  ===========  ===========

The worst read slack at global route rose from 2.09 to 3.28 ns, address and
write paths stayed at 5.4 ns or more, and the rest of the timing did not
move (0.582 and 0.577 ns). Routed and signed off (S12), G5 passed every check
but the goal on clock power:

.. code-block:: text

    FAIL  goals        7 of 8 items passed
            fail clock_power_mw: 24.23 (at most 24)

Port 0's capture registers now stood at the macros' edge faces, the latest
clock sink came 0.08 ns later (3.318 ns at the tree stage against 3.239), and
the tree's pads evening out the other branches grew from 200 to 310
inverters (0.98 to 1.96 mW). Trials at the tree stage from the same netlist:

=====================================  ==========  ===========  =====  ==========
capture registers at their pins        estimate    latest sink  pads   read slack
                                       (mW)        (ns)                at GR (ns)
=====================================  ==========  ===========  =====  ==========
none (as G3)                           23.31       3.239        200    2.09
both ports (G5)                        24.40       3.318        310    3.28
both ports, pads stop 0.25 ns short    23.58       3.317        194
port 1 only (G6)                       23.10       3.207        188    2.42
=====================================  ==========  ===========  =====  ==========

Port 1's registers had drifted up to 826 um from the macro, port 0's lay
within 174 um, so G6 moves port 1's alone. Run S13 is G6 routed and signed
off:

.. code-block:: text

    PASS  slack        45 of 45 items passed, 242 s
    PASS  clocks       16 of 16 items passed, 388 s
    PASS  power        4 of 4 items passed, 470 s
    PASS  lvs          10 of 10 items passed, 957 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: power_mw=142.11 period_ns=10 setup_slack_ns=0.96569 hold_slack_ns=0.05463 frame_100_ms=2.9174
    SIGNOFF PASS dpe_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks on S13's layout: every one passed with its self-test: the four-state check
on the RTL and the final netlist, the kit update's dry run judged as an ECO
result (0 banned cells, nothing failing with the scaled RC), the clock check
(insertion 3.141 ns at the latest register midway, 3.298 ns late, skew 0.516
ns, clock slew 0.335 ns against 0.45), SRAM slack (read 2.545, address 5.755,
write 5.493, select 6.057 ns), utilization (49.7%) and the scan shift of the
nine chains (7,777 stages). The final netlist is equivalent to the grade's
RTL. Sign-off's clock power is 22.94 mW of 142.11 mW, skew 0.528 ns, IR drop
0.039%, DRC 0 and LVS clean.

The twelve release registers and their multiplexers add 11 registers
(7,777) and 12 cells to revision 2's netlist. Synthesis gives 33,391 logic
cells (revision 2: 32,202) and 344,729 um2 of standard cells against the
budget of 368,000. The floorplan stage's budget check stopped the stage when
given a budget of 300,000 um2 (``floorplan: 344729 um2 of standard cells is
over the budget of 300000 um2``), and passes at 368,000.

Spare cells follow release 1.3's plan: the same 190 modules in the same
places (the floorplan check passes with 146.1 um and 94.5 um at worst), and
the clock tree keeps room on the leaf nearest each spare register, with 149
of the 190 within the 250 um reach of a free ``core_clk`` sink (137 in
release 1.3). The hold repair added 147 buffers (73 in release 1.3).

The released configurations were rebuilt here after each change of the
shared flow (the constraints' period at 7028e5a, the placement steps at
f7a5388 and 242457f), with ``make handoff eco fix``. Each time the stitched
DEF and the three final DEFs came out byte-identical to those of run R5:

.. code-block:: text

    513614514d96626643daa5816d4e2df69435fbc79bb664420f2612145a7e66b5  dpe 3_2_stitch.def
    7494b0b065690dc2452e4b883c315b278c467cc880ef9b5a3f8be0200261bbe8  dpe 6_final.def
    012ba747e6ffed9703561e41167579341b2d526291a2cbec87d74144c1dd32e9  dpe_eco 6_final.def
    2bba19570d975de9e92f02d8922e1701a6d27d0ba9ea059419a0c5b656e9539c  dpe_fix 6_final.def

Not judged by these runs: metal density, the SoC grid's share of the IR drop,
and SRAM timing and power beyond their typical-only views.
