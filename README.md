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
on the updated kit in the same outline, is the fourth configuration.

![routed dpe, run S9](runs/final-s9.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the integration notes, with
the four hand-off sets, in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.4 adds the 100 MHz grade (specification, section 100 MHz grade):
revision 2 with `core_clk` at 10 ns, the same function, registers, `ID`,
pins, outline and cycles, synthesized and laid out anew by the released flow
on the updated kit (signoff/dpe_100.toml, build/dpe_100). A trial of revision
2's RTL at 10 ns met every path (run G1), so no pipeline stage was added. The
grade's one RTL patch (grade/rtl.patch) releases the core reset by one
register for each of twelve regions, and placement puts each of them among the
registers it resets and the SRAM port 1 capture registers at their pins. The
three released configurations, the frozen design, the kit update's ECO and
revision 2's fix, are unchanged: their four DEFs rebuild byte for byte as in
release 1.3 (run R5).

Release 1.4 is commit 859ac2a. `make signoff SIGNOFF_OPTIONS=--release` from
a clean checkout of it (run R6, 103 minutes) rebuilt the four configurations
and gave SIGNOFF PASS with `--release` for signoff/dpe.toml,
signoff/dpe_eco.toml, signoff/dpe_fix.toml and signoff/dpe_100.toml, goals
and record included. Every own check passed on the four layouts, as did the
equivalence of the ECO's, the fix's and the grade's netlists and the fix's
mask check. The three released configurations' four DEFs came out
byte-identical to run R5's, and the grade's to run S13's. Later commits change
documents only. The open list is empty. Runs are recorded in
[runs/](runs/runs.rst).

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
are estimates. The IR drop leaves out the SoC grid's share of the 3%, and
metal density is not checked.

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

Release 1.3 is commit c3b77c2 (run R5), release 1.2 is commit 2daf765 (run
R4), release 1.1 is commit 7c3f72d (run R2) and release 1.0 is commit 5d35a63
(run R1, without spare cells). To rebuild one, check its commit out in a
checkout of its own and run `make signoff` there, for example `git worktree
add ../dpe-1.3 c3b77c2` and then `make -C ../dpe-1.3 signoff`.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: model checks, the sign-off command's lock, design, bench, mutants and coverage checks, revision 2's model tests, bench and proofs, the flow through scan stitching with its floorplan and chain checks, equivalence of the stitched netlist with the RTL, and the early sign-off run; for the grade its design and bench checks, its flow through scan stitching with the floorplan check, the equivalence of that netlist and its early sign-off run |
| `make test` | model checks, the bench and the proofs of surviving mutants |
| `make vectors` | regenerates tests/cases from the reference model |
| `make synth`, `make place`, `make route`, `make gds`, `make handoff` | the flow's stages, to GDS and the hand-off views; results under build/dpe |
| `make eco` | the kit update: the updated kit, the ECO on the frozen routed database, and its hand-off set under build/dpe_eco |
| `make fix` | revision 2: the patched sources, their synthesis, the metal-only fix on the kit update's routed database, and its hand-off set under build/dpe_fix |
| `make fix-bench`, `make fix-proofs`, `make fix-equiv`, `make fix-masks` | revision 2's model tests and bench, its proofs, the fix's netlist against the patched RTL, and the masks that the fix changes |
| `make grade` | the 100 MHz grade: the patched sources, the flow's stages on the updated kit at 10 ns, and its hand-off set under build/dpe_100 |
| `make grade-bench`, `make grade-proofs`, `make grade-equiv`, `make grade-final-equiv`, `make grade-own-checks` | the grade's bench, its proofs, its stitched and final netlists against its RTL, and the own checks on its layout |
| `make signoff` | builds the four configurations to their hand-off views, runs the whole sign-off of signoff/dpe.toml, signoff/dpe_eco.toml, signoff/dpe_fix.toml and signoff/dpe_100.toml, three at a time, the own checks of each and the grade's final equivalence; `SIGNOFF_OPTIONS=--release` for a release |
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
| signoff/ | the sign-off configurations of the four configurations, the locked limits and the own checks |
| doc/ | specification, interface, review and integration notes |
| runs/ | run table, run records and pictures |
