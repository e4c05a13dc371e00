# DPE, Doppler processing engine

The DPE is the block floating-point Doppler processing engine of a corner-radar
baseband SoC. It reads range-processed cube data (four receive channels, 7-bit
I/Q mantissas with a shared exponent), runs a 128-point Doppler FFT over the
chirps of every range bin with two radix-2 butterfly engines, and returns the
spectra to cube memory in the input format and a four-channel magnitude sum to
the CFAR block. It is one flat block, `dpe`, in sky130hd at 80 MHz, with nine
256 x 32 SRAMs and about 32,000 standard cells, and it carries spare cells
for fixes in metal alone. Revision 2 of the block, which adds a status bit and
a new ID, is made as such a fix.

![routed dpe, run S9](runs/final-s9.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the integration notes, with
the three hand-off sets, in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.3 recovers clock power in the clock stage alone (specification,
section Clock tree). The RTL stays frozen at commit 9d5af78, and synthesis,
floorplan, pins, macro placement, power grid, spares and scan stitching are
release 1.2's (the stitched DEF is byte for byte the same). Each branch's tree
behind its clock gate now spans only the box of its own registers, and leaves
and terminals are sized by load: 1,037 clock cells instead of 2,460, 162 mm of
clock wire instead of 219, and 17.87 mW of clock power on the workload
instead of 38.38. The kit update's ECO and revision 2's metal-only fix are
applied to the new base by their own stages, with revision 2's edit list
finding by query what repair renamed or resized.

Release 1.3 is commit c3b77c2. `make signoff SIGNOFF_OPTIONS=--release` from a
clean checkout of it (run R5) rebuilt the three configurations, the frozen
design, the kit update's ECO and revision 2's fix, and the sign-off command
gave SIGNOFF PASS with `--release` for signoff/dpe.toml, signoff/dpe_eco.toml
and signoff/dpe_fix.toml, goals and record included. The project's own checks
passed on all three layouts, as did the equivalence of the ECO's and the
fix's netlists and the fix's mask check. The four DEFs (stitched and final)
came out byte-identical to those of runs S9 to S11. Later commits change
documents only. The open list is empty. Runs are recorded in
[runs/](runs/runs.rst).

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

Every figure comes from run R5 (commit c3b77c2), which repeated those of runs
S9 to S11 exactly; the port path into the new register is from the timing of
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

### Changes from release 1.2

- The clock trees (flow/cts.tcl): every branch's tree, behind its gate at the
  die centre, spans only the box of its own registers in each region; leaves
  and terminals are sized by load; the leaf nearest each spare register keeps
  room for it. Clock power 38.38 to 17.87 mW, total power 138.46 to 118.10 mW,
  clock cell area 60,750 to 20,126 um2, hold buffers 45 to 73. Records C1,
  C2 and S9; the review of the plan is in doc/design_review.rst (K1 to K7).
- The flow estimates clock power by part of the tree at each stage
  (flow/clock_power.tcl), within 1% of sign-off's power check on four
  layouts.
- Revision 2's edit list checks cell functions at any drive and finds the
  buffered `cube_rd_valid` and the scan link by query; the scan input takes
  module 106's buffer. 12 spare cells and 34 nets in place of 11 and 32.
- signoff/dpe_fix.toml keeps via3 as well as met4, via4 and met5; li1 keeps
  its drawing too but is left out, with the reason beside [frozen].
- The sign-off configurations hold clock power to 19.2 mW and skew to 0.7 ns,
  and the own clock check holds the insertion at the latest register to
  3.35 ns and its late arrival to under 3.5 ns.
- For the SoC: the same outline, pins and obstructions, antenna figures on
  232 pins, and the same 1,087 arcs with the `core_clk` tree 0.20 to 0.29 ns
  shorter at ss (doc/integration.rst, section Release 1.3).

Release 1.2 is commit 2daf765 (run R4), release 1.1 is commit 7c3f72d (run
R2) and release 1.0 is commit 5d35a63 (run R1, without spare cells). To
rebuild one, check its commit out in a checkout of its own and run `make
signoff` there, for example `git worktree add ../dpe-1.2 2daf765` and then
`make -C ../dpe-1.2 signoff`.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: model checks, the sign-off command's lock, design, bench, mutants and coverage checks, revision 2's model tests, bench and proofs, the flow through scan stitching with its floorplan and chain checks, equivalence of the stitched netlist with the RTL, and the early sign-off run |
| `make test` | model checks, the bench and the proofs of surviving mutants |
| `make vectors` | regenerates tests/cases from the reference model |
| `make synth`, `make place`, `make route`, `make gds`, `make handoff` | the flow's stages, to GDS and the hand-off views; results under build/dpe |
| `make eco` | the kit update: the updated kit, the ECO on the frozen routed database, and its hand-off set under build/dpe_eco |
| `make fix` | revision 2: the patched sources, their synthesis, the metal-only fix on the kit update's routed database, and its hand-off set under build/dpe_fix |
| `make fix-bench`, `make fix-proofs`, `make fix-equiv`, `make fix-masks` | revision 2's model tests and bench, its proofs, the fix's netlist against the patched RTL, and the masks that the fix changes |
| `make signoff` | builds the three configurations to their hand-off views, runs the whole sign-off of signoff/dpe.toml, signoff/dpe_eco.toml and signoff/dpe_fix.toml side by side, and the own checks of each; `SIGNOFF_OPTIONS=--release` for a release |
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
| signoff/ | the sign-off configurations of the three configurations, the locked limits and the own checks |
| doc/ | specification, interface, review and integration notes |
| runs/ | run table, run records and pictures |
