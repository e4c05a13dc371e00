# DPE, Doppler processing engine

The DPE is the block floating-point Doppler processing engine of a corner-radar
baseband SoC. It reads range-processed cube data (four receive channels, 7-bit
I/Q mantissas with a shared exponent), runs a 128-point Doppler FFT over the
chirps of every range bin with two radix-2 butterfly engines, and returns the
spectra to cube memory in the input format and a four-channel magnitude sum to
the CFAR block. It is one flat block, `dpe`, in sky130hd at 80 MHz, with nine
256 x 32 SRAMs, about 32,000 standard cells and spare cells for fixes in metal
alone. Six configurations are signed off: the frozen design (`dpe`), its ECO
for the kit update (`dpe_eco`), revision 2 made as a metal-only fix on that
ECO with a new status bit and `ID` (`dpe_fix`), revision 3 made as a
metal-only fix on revision 2 that keeps the register crossing safe across a
core reset (`dpe_rev3`), a 100 MHz grade of revision 3 laid out anew in the
same outline (`dpe_100`), and a compact derivative of revision 3 at 80 MHz
laid out anew in a second SoC's 2:1 slot (`dpe_compact`).

![routed dpe, run S9](runs/final-s9.png)

The specification is [doc/spec.rst](doc/spec.rst) and the ports and registers
are in [doc/interface.rst](doc/interface.rst). The review findings are in
[doc/design_review.rst](doc/design_review.rst), the verification plan in
[doc/verification.rst](doc/verification.rst), the integration notes with the
six hand-off sets in [doc/integration.rst](doc/integration.rst) and the
release history in [doc/release_notes.rst](doc/release_notes.rst).

## Status

Release 1.7 adds revision 3, which fixes design review D4: a core reset that
cut a crossing `STATUS` read short could let the register side take a word
that `STATUS` never held, which the timing simulation of revision 2's netlist
shows (run T5). Revision 3 keeps the crossing's acknowledge and read data
through a core reset, is proved across both resets (run F3), and is made in
metal alone on revision 2's layout. The grade and the derivative are laid out
again from it. The frozen design, the ECO and revision 2 are unchanged, byte
for byte, and carry D4 as an erratum (doc/integration.rst, section Revision
3). Release 1.7 is commit 98b60f2. `make signoff SIGNOFF_OPTIONS=--release`
from a clean checkout of it (run R10, 113 minutes) gave SIGNOFF PASS with
`--release` for the six configurations, signoff/dpe.toml to
signoff/dpe_compact.toml, and every own check, the twelve timing simulations
and their self-test passed. The frozen design's, the ECO's and revision 2's
layouts are release 1.6's, byte for byte. Later commits change documents only.
signoff/pending and tb/pending list nothing.

### Frozen design, kit update, revisions 2 and 3 (80 MHz)

| target | required | frozen design | ECO, updated kit | revision 2 fix, updated kit | revision 3 fix, updated kit | runs |
| --- | --- | --- | --- | --- | --- | --- |
| clock, core_clk | 12.5 ns at ss_100C_1v60 | setup slack +1.737 ns (func), +11.18 ns (shift) | +1.602 ns (func), +10.88 ns (shift) | +1.602 ns (func), +10.88 ns (shift) | +1.602 ns (func), +10.88 ns (shift) | R10 |
| hold | 50 ps uncertainty, at ss and ff | +0.050 ns at ff, +0.271 ns at ss | +0.056 ns at ff, +0.292 ns at ss | +0.056 ns at ff, +0.293 ns at ss | +0.056 ns at ff, +0.293 ns at ss | R10 |
| port budgets | 0.4 ns setup uncertainty, cube streams 5.6 ns, CFAR 4.4 ns and register port 20 ns in and out | sdc check passes | the same | the same, and `cube_rd_valid` to `INPUT_HELD` +2.146 ns | the same, and `csr_write` setup 2.409 ns in the view | R10, S11 for `INPUT_HELD` |
| SRAM paths | at least 0.5 ns setup slack at ss (estimates) | read 3.353 ns (own check) | read 3.256 ns | read 3.256 ns | read 3.256 ns | R10 |
| throughput | at most 1,152 cycles a bin, a frame under 4 ms | 1,136 cycles a bin, 291,741 cycles or 3.65 ms a frame | the same RTL | 1,136 cycles, 3.65 ms | 1,136 cycles, 3.65 ms | R10, D3 for the bin |
| clock insertion delay | at most 3.5 ns, and 3.35 ns midway at the latest register and under 3.5 ns late | 2.842 ns mean, 3.093 ns midway, 3.247 ns late (own check) | 2.899 ns mean, 3.158 ns, 3.316 ns late | the same, new sink included | the same as revision 2 | R10 |
| clock skew | within 0.7 ns | 0.467 ns at ss | 0.486 ns at ss | 0.486 ns at ss | 0.486 ns at ss | R10 |
| power | at most 19.2 mW of clock at tt_025C_1v80 on the workload (half of release 1.2's 38.38 mW, run R4) | 17.87 mW of 118.10 mW | 18.32 mW of 119.37 mW | 18.32 mW of 119.38 mW | 18.32 mW of 119.38 mW | R10 |
| static IR drop | 3% per rail | 0.035% (0.64 mV), fed at every met5 strap | 0.035% | 0.035% | 0.035% | R10 |
| utilization | 46% at the start | 46.0% at the floorplan, 49.3% routed | 49.3% | 49.3% | 49.3% | R10 |
| size | about 35,000 cells | 32,158 logic cells (32,169 synth_cells) | the same netlist | 32,202 logic cells (32,213 synth_cells) | 32,105 logic cells (32,116 synth_cells) | R10 |
| spare cells | every row point within 150 um of a module, 100 um in the central spine | 190 modules, 1,900 cells, 146.1 um and 94.5 um at worst | unchanged | 12 cells of 6 modules used, 1,888 cells and 189 registers left | module 140's `mux2_2` and tie output used, 1,887 cells and 189 registers left | CI floorplan check, R10 |
| ECO changes | no banned cell of the kit update, at most 5% of instances changed | not applicable | 0 banned, 0 of 42,217 cells changed, 0 nets rerouted | 0 banned, no cell changed, 34 nets rerouted, base layers and via3 to met5 unchanged | 0 banned, no cell changed, 8 nets changed, base layers, li1 and via3 to met5 unchanged | R10 |
| equivalence | netlist against its RTL | stitched netlist EQUIVALENT | final netlist EQUIVALENT | final netlist EQUIVALENT | final netlist EQUIVALENT | CI, R10 |
| DRC, LVS | clean, with the kit's density rules | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | R10 |
| timing simulation | the final netlist with its SDF at ss and ff: no timing-check violation outside the synchronizers' first stages, no mismatch, no unknown | 0 violations, 0 mismatches, 0 unknowns at ss and ff (51,238 and 51,323 cycles) | the same (51,242 and 51,327 cycles) | the same (51,242 and 51,327 cycles) | the same, and 0 mixed reads in the crossing test (362,111 and 367,515 cycles) | R10 |
| register crossing across a core reset | an acknowledged read returns one whole word (interface description) | erratum D4 | erratum D4 | erratum D4: 75 mixed reads at ss and 24 at ff in the crossing test | proved across both resets; 0 mixed reads in 8,428 and 8,729 tries | F3, T5 |

The layouts were first signed off in runs S9 to S11 and S16 (runs/signoff.csv),
and releases 1.3 to 1.7 rebuilt them byte for byte (runs R5, R6, R8, R9 and
R10). The port
path into the new register is from the timing of run S11. Insertion at the
latest register is the own clock check's, midway between early and late. The
size row is sign-off's count of the synthesized netlist without its buffers
and ties, which its size check holds to the plan. The power check gives the
nine SRAMs 60.1 mW, their typical Liberty on the workload plus the 4 mW each
that the specification sets for IR analysis. SRAM timing and power rest on
typical-only views and are estimates, and the IR drop leaves out the SoC
grid's share of the 3%.

### 100 MHz grade

| target | required | 100 MHz grade, updated kit | runs |
| --- | --- | --- | --- |
| clock, core_clk | 10.0 ns at ss_100C_1v60 | setup slack +1.158 ns (func), +9.886 ns (shift at 50 ns) | R10 |
| hold | 50 ps uncertainty, at ss and ff | +0.073 ns at ff, +0.357 ns at ss | R10 |
| utilization | under 50% in release 1.3's outline | 46.1% at the floorplan, 49.7% routed | R10 |
| power | at most 24.0 mW of clock at tt_025C_1v80 on the workload at 100 MHz | 22.35 mW of 140.60 mW | R10 |
| timing simulation | the final netlist with its SDF at ss and ff at 10 ns | 0 violations outside the synchronizers' first stages, 0 mismatches, 0 unknowns, 0 mixed reads in the crossing test (409,267 and 429,408 cycles) | R10 |
| what differs | revision 3 with the same function, registers, `ID`, pins and cycles | a frame in 2.92 ms, the core reset released by twelve registers, 33,328 logic cells, its own timing views, laid out again from revision 3 (run G7) | R10 |

The grade's hand-off set is described in
[doc/integration.rst](doc/integration.rst#100-mhz-grade).

### Compact derivative

| target | required | compact derivative, updated kit | runs |
| --- | --- | --- | --- |
| outline | the 2:1 slot of 2,683.2 x 1,341.6 um | 2,683.18 x 1,340.96 um (3,598,037 um2) | R10 |
| clock, core_clk | 12.5 ns at ss_100C_1v60 | setup slack +0.864 ns (func), +10.27 ns (shift at 50 ns) | R10 |
| hold | 50 ps uncertainty, at ss and ff | +0.120 ns at ff, +0.433 ns at ss | R10 |
| power | at most 19.2 mW of clock and 119.4 mW in all at tt_025C_1v80 on the workload | 17.91 mW of 118.82 mW | R10 |
| utilization | reported | 58.5% at the floorplan, 62.8% routed | R10 |
| timing simulation | the final netlist with its SDF at ss and ff | 0 violations outside the synchronizers' first stages, 0 mismatches, 0 unknowns, 0 mixed reads in the crossing test (362,915 and 367,859 cycles) | R10 |
| what differs | revision 3 with the same function, registers, `ID`, cycles, port edges and pin order | its own abstract and timing views, 154 spare modules of 1,540 cells, laid out again from revision 3 (run A2) | R10 |

The derivative's first macro plan met every target at global route, with no
overflow (run A1), and at sign-off, so no second plan was tried. Laid out
again from revision 3 with the same settings, it keeps 0.58 mW of its total
power goal (1.6 mW before) and 0.864 ns of setup slack. Its hand-off set is
described in
[doc/integration.rst](doc/integration.rst#compact-derivative).

## Build and check

| command | what it does |
| --- | --- |
| `make ci` | the test command: model checks, the sign-off command's lock, design, bench, mutants and coverage checks, revision 2's model tests, bench and proofs, revision 3's bench and its proof of the crossing, the flow through scan stitching with its floorplan and chain checks, equivalence of the stitched netlist with the RTL, and the early sign-off run; for the grade its design and bench checks, its flow through scan stitching with the floorplan check, the equivalence of that netlist and its early sign-off run; for the compact derivative its flow through scan stitching with the floorplan and chain checks and its early sign-off run |
| `make test` | model checks, the bench and the proofs of surviving mutants |
| `make vectors` | regenerates tests/cases from the reference model |
| `make synth`, `make place`, `make route`, `make gds`, `make handoff` | the flow's stages, to GDS and the hand-off views; results under build/dpe |
| `make eco` | the kit update: the updated kit, the ECO on the frozen routed database, and its hand-off set under build/dpe_eco |
| `make fix` | revision 2: the patched sources, their synthesis, the metal-only fix on the kit update's routed database, and its hand-off set under build/dpe_fix |
| `make fix-bench`, `make fix-proofs`, `make fix-equiv`, `make fix-masks` | revision 2's model tests and bench, its proofs, the fix's netlist against the patched RTL, and the masks that the fix changes |
| `make rev3` | revision 3: the patched sources, their synthesis, the metal-only fix on revision 2's routed database, and its hand-off set under build/dpe_rev3 |
| `make rev3-bench`, `make rev3-proofs`, `make rev3-equiv`, `make rev3-masks` | revision 3's bench, the proof of the crossing across both resets (failing on revision 2 as it must), the fix's netlist against revision 3's RTL, and the masks that the fix changes |
| `make grade` | the 100 MHz grade: revision 3's sources with the grade's patch, the flow's stages on the updated kit at 10 ns, and its hand-off set under build/dpe_100 |
| `make grade-bench`, `make grade-proofs`, `make grade-equiv`, `make grade-final-equiv`, `make grade-own-checks` | the grade's bench, its proofs, its stitched and final netlists against its RTL, and the own checks on its layout |
| `make compact` | the compact derivative: revision 3's patched sources, the flow's stages on the updated kit in the 2:1 slot, and its hand-off set under build/dpe_compact |
| `make compact-bench`, `make compact-equiv`, `make compact-final-equiv`, `make compact-own-checks` | the derivative's bench, its stitched and final netlists against revision 3's RTL, and the own checks on its layout |
| `make timing-sim` | the twelve timing simulations, each final netlist with its SDF at ss_100C_1v60 and ff_n40C_1v95; `make timing-sim-erratum` runs the crossing test on revision 2's netlist |
| `make signoff` | builds the six configurations to their hand-off views, runs the whole sign-off of the six configurations three at a time, the own checks of each, the final equivalence of the fixes, the grade and the derivative, the fixes' mask checks and the twelve timing simulations, in 113 minutes (run R10); `SIGNOFF_OPTIONS=--release` for a release |
| `make own-checks` | the project's own checks (signoff/scripts/README.rst) |

`make` needs the sign-off command `signoff`, which is the project's sign-off,
and the tools that tools/ names, with their versions and the step that each
runs in [tools/README.rst](tools/README.rst). Python 3.11 with pytest runs the
model's tests. `build/` may be a link to a cache folder. Every run that
decided something is listed, with its record, in
[runs/runs.rst](runs/runs.rst).

| folder | contents |
| --- | --- |
| rtl/, tb/, model/, tests/cases/ | the RTL (top `dpe`), the self-checking testbench, the bit-accurate reference model and the generated test vectors |
| constraints/, flow/ | the SDC of each mode, and the flow's stages, settings and checks |
| eco/, grade/, compact/ | the kit update's ECO, the patches of revisions 2 and 3 with their fix stage and edits, and the settings of the grade and the derivative |
| signoff/ | the sign-off configurations, the locked limits and the own checks |
| tools/ | everything that names a tool |
| doc/, runs/ | the documents, and the run table, run records and pictures |
