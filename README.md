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

![routed dpe, runs S6 and R2](runs/final-s6.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the integration notes, with
the three hand-off sets, in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.2 adds revision 2 of the block as a metal-only fix on the kit
update's routed database (specification, section Revision 2). `ID` reads
0x44504502 and `STATUS` bit 5 is the sticky bit `INPUT_HELD`. Eleven spare
cells are wired in, 32 nets change, and no cell is added, removed, resized or
moved. The fix changes six masks, mcon, met1, via, met2, via2 and met3; the
base layers, li1, via3, met4, via4 and met5 keep every shape. The frozen
design and the kit update's ECO are those of release 1.1, and the RTL of the
frozen design stays frozen at commit 9d5af78. Revision 2's RTL, bench and
model are patches in eco/revision2/ that make applies to a copy.

Release 1.2 is commit 2daf765. `make signoff SIGNOFF_OPTIONS=--release` from a
clean checkout of it (run R4) rebuilt the three configurations, the frozen
design, the kit update's ECO and revision 2's fix, and the sign-off command
gave SIGNOFF PASS with `--release` for signoff/dpe.toml, signoff/dpe_eco.toml
and signoff/dpe_fix.toml. The project's own checks passed on all three
layouts, as did the equivalence of the ECO's and the fix's netlists and the
fix's mask check. The three DEFs came out byte-identical to those of runs S6,
S7 and F2. An earlier run from commit 56c6489 (R3) failed only the record
check of revision 2, on four figures missing from runs/signoff.csv, which
commit 2daf765 added. Later commits change documents only. The open list is
empty. Runs are recorded in [runs/](runs/runs.rst).

| target | required | frozen design | ECO, updated kit | revision 2 fix, updated kit | runs |
| --- | --- | --- | --- | --- | --- |
| clock, core_clk | 12.5 ns at ss_100C_1v60 | setup slack +1.437 ns (func), +10.43 ns (shift) | +1.387 ns (func), +10.12 ns (shift) | +1.387 ns (func), +10.11 ns (shift) | R4 (S6, S7, S8) |
| hold | 50 ps uncertainty, at ss and ff | +0.066 ns at ff, +0.262 ns at ss | +0.073 ns at ff, +0.285 ns at ss | +0.073 ns at ff, +0.285 ns at ss | R4 (S6, S7, S8) |
| setup uncertainty | 0.4 ns | in both modes' constraints; sdc check passes | the same | the same | R4 (S6, S7, S8) |
| cube stream budgets | 5.6 ns in and out | sdc check passes | the same | the same; `cube_rd_valid` to `INPUT_HELD` +2.130 ns | R4 (S6, S7, S8, F2) |
| CFAR stream budgets | 4.4 ns in and out | sdc check passes | the same | the same | R4 (S6, S7, S8) |
| register port budgets | 20 ns in and out on reg_clk | sdc check passes | the same | the same | R4 (S6, S7, S8) |
| starting utilization | 46% | 46.0% at the floorplan; 50.1% routed by the specification's count | 50.1% | 50.1% | R4 (S6, S7, S8) |
| clock insertion delay | at most 3.5 ns (specification's target 3.35) | 3.104 ns mean; 3.294 ns at the latest register (own check) | 3.162 ns mean; 3.354 ns at the latest register | 3.162 ns mean; 3.354 ns at the latest register, new sink included | R4 (S6, S7, S8) |
| clock skew | within 0.7 ns | 0.417 ns at ss | 0.426 ns at ss | 0.426 ns at ss | R4 (S6, S7, S8) |
| static IR drop | 3% per rail | 0.035% (0.64 mV), fed at every met5 strap | 0.035% | 0.035% | R4 (S6, S7, S8) |
| throughput | at most 1,152 cycles a bin | 1,135 cycles | the same RTL | 1,135 cycles | R4 (S6, S7, S8) |
| frame time | under 4 ms | 291,741 cycles, 3.65 ms | the same RTL | 291,741 cycles, 3.65 ms | R4 (S6, S7, S8) |
| size | about 35,000 cells | 32,158 logic cells in the synthesized netlist (sign-off's logic_cells; 32,169 with its 9 buffers and 2 tie cells, synth_cells) | the same netlist | 32,202 logic cells in the resynthesized revision 2 (32,213 synth_cells); the layout's cells are release 1.1's | R4 (S6, S7, S8) |
| spare cells | plan: every row point within 150 um of a module, 100 um in the central spine | 190 modules, 1,900 cells; 146.1 um and 94.5 um at worst | the same cells, unchanged | 11 cells of 5 modules used; 1,889 cells and 189 registers still offered | CI floorplan check (S6 layout); S8 |
| banned cells of the kit update | none after the ECO | 0 | 0, clock tree included | 0 | R4 (S6, S7, S8) |
| ECO changes | at most 5% of instances | not applicable | 0 of 43,226 placed cells; 0 nets rerouted | 0 cells added, removed, resized or moved; 32 nets rerouted, the fix's own | R4 (S6, S7, S8) |
| DRC, LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | R4 (S6, S7, S8) |

Every figure comes from run R4 (commit 2daf765), which repeated those of runs
S6 and S7 (frozen design and ECO, as in release 1.1) and S8 (revision 2)
exactly; the port path into the new register is from the timing of run F2,
whose layout R4 rebuilt byte for byte. The size row gives sign-off's count
of the synthesized netlist without buffers and ties, which is what its size
check holds to the plan.
Power is 138.5 mW at tt_025C_1v80 on the workload (139.9 mW with the updated
kit, in the ECO and in revision 2), of which the power check gives the nine
SRAMs 60.1 mW: their typical Liberty on the workload and the 4 mW each that
the specification sets for IR analysis, which the check adds. SRAM timing and
power rest on typical-only views and are estimates. The IR drop leaves out
the SoC grid's share of the 3%, and metal density is not checked.

### Changes from release 1.1

- Revision 2 (`make fix`): the edit list eco/revision2/edits.tcl wires eleven
  spare cells into the kit update's netlist, the changed nets are routed below
  met4 with every other net held, and the result is spliced into the start
  DEF. Its sign-off configuration, signoff/dpe_fix.toml, keeps ports, pins,
  outline, base layers, met4, via4 and met5 of the kit update's layout.
  Records F1, F2 and S8.
- The bench and model of revision 2 are patches too. The bench checks
  `INPUT_HELD` at the ports in every run and in a twelfth run, `input_held`,
  and a proof shows that a set wins over a clear.
- The third hand-off set adds nothing to the SoC's abstract: outline, pin
  shapes, supply pins and obstructions are release 1.1's. The timing views
  keep their arcs, and 46 setup arcs at ss change by up to 0.72 ns
  (`csr_write`), all far inside the port budgets.
- The whole sign-off runs the three configurations side by side.

Release 1.1 is commit 7c3f72d (run R2) and release 1.0 is commit 5d35a63 (run
R1, without spare cells). To rebuild one, check its commit out in a checkout
of its own and run `make signoff` there, for example
`git worktree add ../dpe-1.1 7c3f72d` and then `make -C ../dpe-1.1 signoff`.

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
