# DPE, Doppler processing engine

The DPE is the block floating-point Doppler processing engine of a corner-radar
baseband SoC. It reads range-processed cube data (four receive channels, 7-bit
I/Q mantissas with a shared exponent), runs a 128-point Doppler FFT over the
chirps of every range bin with two radix-2 butterfly engines, and returns the
spectra to cube memory in the input format and a four-channel magnitude sum to
the CFAR block. It is one flat block, `dpe`, in sky130hd at 80 MHz, with nine
256 x 32 SRAMs and about 32,000 standard cells, and it carries spare cells
for fixes in metal alone. Revision 2 of the block, which adds a status bit and
a new ID, is made as such a fix. A 100 MHz grade of revision 2, laid out anew
on the updated kit in the same outline, is the fourth configuration, and a
compact derivative of revision 2 at 80 MHz, laid out anew in a second SoC's
2:1 slot, the fifth.

![routed dpe, run S9](runs/final-s9.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the integration notes, with
the five hand-off sets, in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.5 adds the compact derivative (specification, section Compact
derivative): revision 2 at 80 MHz with the same function, registers, `ID`,
cycles, port edges and pin order, laid out anew by the released flow on the
updated kit in the second SoC's 2:1 slot of 2,683.2 by 1,341.6 um
(signoff/dpe_compact.toml with its locked limits, compact/, build/dpe_compact).
The five SRAMs of the north row stand 51 um apart with 30 um side channels,
and both rows are turned over so that port 0 faces the spine and only port
1's read data pass the gaps. The first macro plan met every target at global
route and at sign-off (runs A1 and S14), so no second plan was needed. Every
configuration now signs off with the kit's metal density rules. The four
released configurations are unchanged: the stitched DEF of the frozen design
and the final DEFs of all four rebuild byte for byte as in release 1.4 (run
N1).

Release 1.5 is commit f70498b. `make signoff SIGNOFF_OPTIONS=--release` from
a clean checkout of it (run R8, 130 minutes) rebuilt the five
configurations and gave SIGNOFF PASS with `--release` for signoff/dpe.toml,
signoff/dpe_eco.toml, signoff/dpe_fix.toml, signoff/dpe_100.toml and
signoff/dpe_compact.toml, density, goals and record included. Every own check
passed on the five layouts, as did the equivalence of the ECO's, the fix's,
the grade's and the derivative's netlists and the fix's mask check, and the
six DEFs came out byte-identical to those of runs R6 and S15. An earlier
attempt (run R7) gave the same five verdicts but ran out of disk in its own
checks; a release run writes about 20 GB under build/. Later commits change
documents only. The open list is empty. Runs are recorded in
[runs/](runs/runs.rst).

### Compact derivative

| target | required | compact derivative, updated kit | runs |
| --- | --- | --- | --- |
| outline | the 2:1 slot of 2,683.2 x 1,341.6 um, 2:1 within 1%, 3,564,000 to 3,600,000 um2 | 2,683.18 x 1,340.96 um, aspect 2.001, 3,598,037 um2 | R8 (S15) |
| clock, core_clk | 12.5 ns at ss_100C_1v60 | setup slack +1.492 ns (func), +10.84 ns (shift at 50 ns) | R8 (S15) |
| hold | 50 ps uncertainty, at ss and ff | +0.055 ns at ff, +0.310 ns at ss | R8 (S15) |
| port budgets | cube 5.6 ns, CFAR 4.4 ns, register port 20 ns on reg_clk | sdc check passes; cube streams 1.948 ns, CFAR 2.812 ns of slack inside | R8 (S15) |
| SRAM paths | at least 0.5 ns setup slack at ss (estimates) | read 2.939 ns, address 9.085 ns, write 8.238 ns, select 8.695 ns (own check) | R8 (S15) |
| throughput | at most 1,152 cycles a bin; a 256-bin frame under 4 ms | 1,135 cycles; 291,741 cycles, 3.65 ms | R8 (S15) |
| clock insertion delay | at most 3.5 ns; 3.35 ns midway at the latest register, under 3.5 ns late | 2.882 ns mean; 3.212 ns at the latest register midway, 3.373 ns late (own check) | R8 (S15) |
| clock skew and slew | within 0.7 ns; the constraints' slew limits at every tree pin | 0.569 ns at ss; 0.268 ns of clock slew at worst against 0.45 ns (own check) | R8 (S15) |
| power | at most 19.2 mW of clock and 119.4 mW in all at tt_025C_1v80 on the workload | 17.88 mW of 117.77 mW (revision 2 in release 1.3: 18.32 of 119.38) | R8 (S15) |
| global route | no overflow | none at the layers' capacity | A1 |
| cell area at the floorplan | at most 368,000 um2 | 341,176 um2; 32,202 logic cells, the same netlist as revision 2 (32,202) | R8 (S15) |
| utilization | reported | 58.6% at the floorplan; 62.5% routed by the project's count | R8 (S15) |
| banned cells of the kit update | none, clock tree included | 0 | R8 (S15) |
| static IR drop | 3% per rail, 4 mW per active SRAM | 0.033% (0.59 mV) | R8 (S15) |
| DRC, LVS, antennas, layers | clean; signals on met1 to met4, met5 for the grid | 0 markers with density, LVS clean, no antenna violation, nothing above met4 | R8 (S15) |
| scan and clock gating | full scan, every chain shifts; the four-state check; floorplan and chain check | 9 chains, 7,766 stages (own check); no unknown control output; floorplan check passes | R8 (S15), CI |
| equivalence | final netlist against revision 2's RTL | EQUIVALENT | R8 (S15) |
| spare cells | release 1.3's plan and reach in the new outline | 154 modules, 1,540 cells; 140.9 um and 95.9 um at worst; 121 spare registers within 250 um of a free sink, whose leaf keeps room | CI floorplan check; R8 (S15) |

The derivative's figures are those of run S15, which repeated S14's layout
byte for byte and which run R8 repeated exactly. SRAM figures rest on the
typical-only view with its 10% derate and are estimates. The derivative's bench, mutants and coverage (90% of all
and of the control mutants, 99.3% of lines, as for revision 2) and the
equivalence of its final netlist with revision 2's RTL run in `make
signoff`, not in `make ci`, which runs its flow through scan stitching, the
floorplan check and the early sign-off. CI took 17 minutes 40 seconds from a
clean clone of commit f70498b.

### Metal density

| configuration | li1 clear area | met1 to met5 clear area | runs |
| --- | --- | --- | --- |
| frozen design | 0.474 | 0.788 to 0.911 | N1 |
| ECO, updated kit | 0.474 | 0.788 to 0.911 | N1 |
| revision 2 fix | 0.474 | 0.788 to 0.910 | N1 |
| 100 MHz grade | 0.476 | 0.786 to 0.904 | N1 |
| compact derivative | 0.570 | 0.782 to 0.904 | S15 |

The kit's density deck bounds each metal's density from above over the whole
die, so the clear area must be at least 0.4. No layout needs fill.

### 100 MHz grade

| target | required | 100 MHz grade, updated kit | runs |
| --- | --- | --- | --- |
| clock, core_clk | 10.0 ns at ss_100C_1v60 | setup slack +0.966 ns (func), +10.70 ns (shift at 50 ns) | R6 (S13) |
| hold | 50 ps uncertainty, at ss and ff | +0.055 ns at ff, +0.319 ns at ss | R6 (S13) |
| port budgets | cube 5.6 ns, CFAR 4.4 ns, register port 20 ns on reg_clk | sdc check passes; cube streams 0.966 ns, CFAR 1.423 ns of slack inside | R6 (S13) |
| SRAM paths | at least 0.5 ns setup slack at ss (estimates) | read 2.545 ns, address 5.755 ns, write 5.493 ns, select 6.057 ns (own check) | R6 (S13) |
| throughput | at most 1,152 cycles a bin; a 256-bin frame under 4 ms at 10 ns | 1,135 cycles; 291,741 cycles, 2.92 ms | R6 (S13) |
| clock insertion delay | at most 3.5 ns; 3.35 ns midway at the latest register, under 3.5 ns late | 2.915 ns mean; 3.141 ns at the latest register midway, 3.298 ns late (own check) | R6 (S13) |
| clock skew | within 0.7 ns | 0.528 ns at ss | R6 (S13) |
| clock power | at most 24.0 mW at tt_025C_1v80 on the workload at 100 MHz | 22.94 mW of 142.11 mW | R6 (S13) |
| cell area at the floorplan | at most 368,000 um2 | 344,729 um2; 33,391 logic cells (revision 2: 32,202) | R6 (S13) |
| starting utilization | under 50% in release 1.3's outline | 46.1% at the floorplan; 49.7% routed | R6 (S13) |
| banned cells of the kit update | none, clock tree included | 0 | R6 (S13) |
| static IR drop | 3% per rail | 0.039% (0.70 mV) | R6 (S13) |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, no antenna violation | R6 (S13) |
| scan and clock gating | full scan, every chain shifts | 9 chains, 7,777 registers (own check); clock gates in every unit | R6 (S13) |
| equivalence | final netlist against the grade's RTL | EQUIVALENT | R6 (S13) |

The grade's figures are those of run S13, which run R6 repeated exactly; the
SRAM figures rest on the
typical-only view with its 10% derate and are estimates. Mutants and coverage
of the grade run in `make signoff`, not in `make ci` (90% of all and of the
control mutants, 99.3% of lines).

### Frozen design, kit update and revision 2 (80 MHz)

| target | required | frozen design | ECO, updated kit | revision 2 fix, updated kit | runs |
| --- | --- | --- | --- | --- | --- |
| clock, core_clk | 12.5 ns at ss_100C_1v60 | setup slack +1.737 ns (func), +11.18 ns (shift) | +1.602 ns (func), +10.88 ns (shift) | +1.602 ns (func), +10.88 ns (shift) | R5 (S9, S10, S11) |
| hold | 50 ps uncertainty, at ss and ff | +0.050 ns at ff, +0.271 ns at ss | +0.056 ns at ff, +0.292 ns at ss | +0.056 ns at ff, +0.293 ns at ss | R5 (S9, S10, S11) |
| setup uncertainty | 0.4 ns | in both modes' constraints; sdc check passes | the same | the same | R5 (S9, S10, S11) |
| cube stream budgets | 5.6 ns in and out | sdc check passes | the same | the same; `cube_rd_valid` to `INPUT_HELD` +2.146 ns | R5 (S9, S10, S11) |
| CFAR stream budgets | 4.4 ns in and out | sdc check passes | the same | the same | R5 (S9, S10, S11) |
| register port budgets | 20 ns in and out on reg_clk | sdc check passes | the same | the same | R5 (S9, S10, S11) |
| starting utilization | 46% | 46.0% at the floorplan; 49.3% routed by the specification's count | 49.3% | 49.3% | R5 (S9, S10, S11) |
| clock insertion delay | at most 3.5 ns; release target 3.35 ns at the latest register, and under 3.5 ns late with the derate | 2.842 ns mean; 3.093 ns at the latest register, 3.247 ns late (own check) | 2.899 ns mean; 3.158 ns, 3.316 ns late | 2.899 ns mean; 3.158 ns, 3.316 ns late, new sink included | R5 (S9, S10, S11) |
| clock skew | within 0.7 ns | 0.467 ns at ss | 0.486 ns at ss | 0.486 ns at ss | R5 (S9, S10, S11) |
| clock power | release target: at most 19.2 mW at tt_025C_1v80 on the workload (half of release 1.2's 38.38 mW) | 17.87 mW of 118.10 mW | 18.32 mW of 119.37 mW | 18.32 mW of 119.38 mW | R5 (S9, S10, S11) |
| static IR drop | 3% per rail | 0.035% (0.64 mV), fed at every met5 strap | 0.035% | 0.035% | R5 (S9, S10, S11) |
| throughput | at most 1,152 cycles a bin | 1,135 cycles | the same RTL | 1,135 cycles | R5 (S9, S10, S11) |
| frame time | under 4 ms | 291,741 cycles, 3.65 ms | the same RTL | 291,741 cycles, 3.65 ms | R5 (S9, S10, S11) |
| size | about 35,000 cells | 32,158 logic cells in the synthesized netlist (sign-off's logic_cells; 32,169 with its 9 buffers and 2 tie cells, synth_cells) | the same netlist | 32,202 logic cells in the resynthesized revision 2 (32,213 synth_cells); the layout's cells are the kit update's | R5 (S9, S10, S11) |
| spare cells | plan: every row point within 150 um of a module, 100 um in the central spine | 190 modules, 1,900 cells; 146.1 um and 94.5 um at worst | the same cells, unchanged | 12 cells of 6 modules used; 1,888 cells and 189 registers still offered | CI floorplan check; R5 (S11) |
| banned cells of the kit update | none after the ECO | 0 | 0, clock tree included | 0 | R5 (S9, S10, S11) |
| ECO changes | at most 5% of instances | not applicable | 0 of 42,217 placed cells; 0 nets rerouted | 0 cells added, removed, resized or moved; 34 nets rerouted, the fix's own | R5 (S9, S10, S11) |
| DRC, LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | R5 (S9, S10, S11) |

These three configurations are release 1.3's. Every figure comes from run R5
(commit c3b77c2), which repeated those of runs S9 to S11 exactly; the port path into the new register is from the timing of
run S11, whose layout R5 rebuilt byte for byte. Insertion at the latest
register is the own clock check's, midway between early and late; release
1.2's ECO and fix had 3.354 ns there and 3.522 ns late, 4 ps over the target.
The size row gives sign-off's count of the synthesized netlist without buffers
and ties, which is what its size check holds to the plan. Of the power, the
power check gives the nine SRAMs 60.1 mW: their typical Liberty on the
workload and the 4 mW each that the specification sets for IR analysis,
which the check adds. SRAM timing and power rest on typical-only views and
are estimates. The IR drop leaves out the SoC grid's share of the 3%.

### Changes from release 1.4

- A fifth configuration, the compact derivative: signoff/dpe_compact.toml
  with the locked limits of signoff/dpe_compact.limits.toml and a goal of
  119.4 mW of total power; compact/ holds its settings and its make targets,
  and its sources are revision 2's patched copy (`make compact`). Records A1
  (the trial, routed) and S14; the review of the plan is in
  doc/design_review.rst (K1 to K7).
- The floorplan script takes a side channel, south SRAMs under named north
  ones and a slot by setting, and the floorplan check holds the die to the
  slot and its aspect ratio and measures channels from the core's edges.
- Every sign-off configuration runs the kit's density rules.
- Placement's read-capture match is a plain procedure, and the grade's RTL
  patch aligns the connections of `u_fft` (spaces only).
- For the SoC: the four released hand-off sets are unchanged; the
  derivative's set has its own abstract and timing views
  (doc/integration.rst, section Compact derivative).

### Changes from release 1.3

- A fourth configuration, the 100 MHz grade: signoff/dpe_100.toml with goals
  for the 10 ns period, a frame at 10 ns and 24.0 mW of clock power;
  grade/ holds its settings, its RTL patch and its make targets, and its
  sources are revision 2's patched copy with that patch (`make grade`).
  Records G1 (the trial), G2 to G6, S12 and S13; the review of the plan is in
  doc/design_review.rst (H1 to H6).
- The flow's stages take the settings file, the kit it names, the period
  (`CORE_PERIOD` in the functional constraints) and the sources from
  variables, and stop at the floorplan if synthesis exceeds the settings'
  cell area budget. Placement can place the core reset's release registers
  by region and the SRAM capture registers at their pins; the 80 MHz design
  names none, so its layouts are unchanged.
- An own check of SRAM setup slack by group (sram-slack), on all four
  layouts.
- The modes and the 80 MHz clock power goal moved from the shared part of the
  sign-off configuration to signoff/dpe_80mhz.toml.
- For the SoC: the three released hand-off sets are unchanged; the grade's
  set has the same abstract and its own timing views at 10 ns
  (doc/integration.rst, section 100 MHz grade).

Release 1.4 is commit 859ac2a (run R6), release 1.3 is commit c3b77c2 (run
R5), release 1.2 is commit 2daf765 (run
R4), release 1.1 is commit 7c3f72d (run R2) and release 1.0 is commit 5d35a63
(run R1, without spare cells). To rebuild one, check its commit out in a
checkout of its own and run `make signoff` there, for example `git worktree
add ../dpe-1.4 859ac2a` and then `make -C ../dpe-1.4 signoff`.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: model checks, the sign-off command's lock, design, bench, mutants and coverage checks, revision 2's model tests, bench and proofs, the flow through scan stitching with its floorplan and chain checks, equivalence of the stitched netlist with the RTL, and the early sign-off run; for the grade its design and bench checks, its flow through scan stitching with the floorplan check, the equivalence of that netlist and its early sign-off run; for the compact derivative its flow through scan stitching with the floorplan and chain checks and its early sign-off run |
| `make test` | model checks, the bench and the proofs of surviving mutants |
| `make vectors` | regenerates tests/cases from the reference model |
| `make synth`, `make place`, `make route`, `make gds`, `make handoff` | the flow's stages, to GDS and the hand-off views; results under build/dpe |
| `make eco` | the kit update: the updated kit, the ECO on the frozen routed database, and its hand-off set under build/dpe_eco |
| `make fix` | revision 2: the patched sources, their synthesis, the metal-only fix on the kit update's routed database, and its hand-off set under build/dpe_fix |
| `make fix-bench`, `make fix-proofs`, `make fix-equiv`, `make fix-masks` | revision 2's model tests and bench, its proofs, the fix's netlist against the patched RTL, and the masks that the fix changes |
| `make grade` | the 100 MHz grade: the patched sources, the flow's stages on the updated kit at 10 ns, and its hand-off set under build/dpe_100 |
| `make grade-bench`, `make grade-proofs`, `make grade-equiv`, `make grade-final-equiv`, `make grade-own-checks` | the grade's bench, its proofs, its stitched and final netlists against its RTL, and the own checks on its layout |
| `make compact` | the compact derivative: revision 2's patched sources, the flow's stages on the updated kit in the 2:1 slot, and its hand-off set under build/dpe_compact |
| `make compact-bench`, `make compact-equiv`, `make compact-final-equiv`, `make compact-own-checks` | the derivative's bench, its stitched and final netlists against revision 2's RTL, and the own checks on its layout |
| `make signoff` | builds the five configurations to their hand-off views, runs the whole sign-off of signoff/dpe.toml, signoff/dpe_eco.toml, signoff/dpe_fix.toml, signoff/dpe_100.toml and signoff/dpe_compact.toml, three at a time, the own checks of each and the final equivalence of the grade and the derivative; `SIGNOFF_OPTIONS=--release` for a release |
| `make own-checks` | the project's own checks (signoff/scripts/README.rst) |

`make` needs the sign-off command `signoff`, which is the project's sign-off,
and the tools named in [tools/README.rst](tools/README.rst), which maps each
step to its tool. Python 3.11 with pytest runs the model's tests. `build/` may
be a link to a cache folder.

## Layout

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module a file, top `dpe` |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-accurate reference model, the bank mapping checks and the vector generator |
| tests/cases/ | generated test vectors (see its README) |
| constraints/ | the SDC of each mode |
| flow/ | the flow's stages, settings and checks |
| tools/ | everything that names a tool |
| eco/ | the ECO stage of the kit update and its change count, and revision 2: its patches, edit list and fix stage |
| grade/ | the 100 MHz grade: its settings, RTL patch and make targets |
| compact/ | the compact derivative: its settings and make targets |
| signoff/ | the sign-off configurations of the five configurations, the locked limits and the own checks |
| doc/ | specification, interface, review and integration notes |
| runs/ | run table, run records and pictures |
