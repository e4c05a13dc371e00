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
ECO with a new status bit and `ID` (`dpe_fix`), revision 4 made as a
metal-only fix on revision 3, itself a metal-only fix on revision 2 (`dpe_rev4`),
a 100 MHz grade of revision 4 laid out anew in the same outline (`dpe_100`),
and a compact derivative of revision 4 at 80 MHz laid out anew in a second
SoC's 2:1 slot (`dpe_compact`). Revision 3 keeps the register crossing safe
across a core reset, and revision 4 lets a bin that is part-way through its
load finish when `CTRL.TABLES_READY` is cleared.

![routed dpe, run S9](runs/final-s9.png)

The specification is [doc/spec.rst](doc/spec.rst) and the ports and registers
are in [doc/interface.rst](doc/interface.rst). The review findings are in
[doc/design_review.rst](doc/design_review.rst), the verification plan in
[doc/verification.rst](doc/verification.rst), the integration notes with the
hand-off sets in [doc/integration.rst](doc/integration.rst) and the
release history in [doc/release_notes.rst](doc/release_notes.rst).

## Status

Release 1.8 adds revision 4, which fixes design review L1: the usual table
sequence (clear `CTRL.TABLES_READY`, wait for `STATUS.IDLE`, write the tables,
set `TABLES_READY`) waited for ever when it began while a bin was part-way
through its load, because the reader held that bin's remaining words. Revision
4 holds only a bin's first word while `TABLES_READY` is 0, is made in metal
alone on revision 3's layout (run V4), and the grade and the derivative are
laid out again from it (runs G8 and A3). The frozen design, the ECO and
revision 2 are unchanged, byte for byte, and carry L1 as an erratum, as does
revision 3 (doc/integration.rst, section Revision 4). Revision 3's layout is
built as revision 4's start and is no longer signed off on its own; release
1.7 (commit 98b60f2, run R10) signed it off, and `signoff run
signoff/dpe_rev3.toml` still runs it. The figures below are those of runs S19
to S21 for revision 4, the grade and the derivative, and of run R10 for the
other three. Release 1.8 is commit 7a9006c. `make signoff
SIGNOFF_OPTIONS=--release` from a clean checkout of it (run R11, 109 minutes)
gave SIGNOFF PASS with `--release` for the six configurations,
signoff/dpe.toml to signoff/dpe_compact.toml with dpe_rev4 in place of
dpe_rev3, and every own check, the twelve timing simulations and their
self-test passed, with the same figures. Later commits change documents and
records only. Nothing is pending: there is no signoff/pending or tb/pending
file.

### Frozen design, kit update, revisions 2 and 4 (80 MHz)

| target | required | frozen design | ECO, updated kit | revision 2 fix, updated kit | revision 4 fix, updated kit | runs |
| --- | --- | --- | --- | --- | --- | --- |
| clock, core_clk | 12.5 ns at ss_100C_1v60 | setup slack +1.737 ns (func), +11.18 ns (shift) | +1.602 ns (func), +10.88 ns (shift) | +1.602 ns (func), +10.88 ns (shift) | +1.602 ns (func), +10.88 ns (shift) | R10, S19 |
| hold | 50 ps uncertainty, at ss and ff | +0.050 ns at ff, +0.271 ns at ss | +0.056 ns at ff, +0.292 ns at ss | +0.056 ns at ff, +0.293 ns at ss | +0.056 ns at ff, +0.293 ns at ss | R10, S19 |
| port budgets | 0.4 ns setup uncertainty, cube streams 5.6 ns, CFAR 4.4 ns and register port 20 ns in and out | sdc check passes | the same | the same, and `cube_rd_valid` to `INPUT_HELD` +2.146 ns | the same, and the register port's arcs within 0.06 ns of revision 3's view | R10, S11 for `INPUT_HELD`, V4 for the view |
| SRAM paths | at least 0.5 ns setup slack at ss (estimates) | read 3.353 ns (own check) | read 3.256 ns | read 3.256 ns | read 3.256 ns | R10, S19 |
| throughput | at most 1,152 cycles a bin, a frame under 4 ms | 1,136 cycles a bin, 291,741 cycles or 3.65 ms a frame | the same RTL | 1,136 cycles, 3.65 ms | 1,136 cycles, 3.65 ms | R10, S19, D3 for the bin |
| clock insertion delay | at most 3.5 ns, and 3.35 ns midway at the latest register and under 3.5 ns late | 2.842 ns mean, 3.093 ns midway, 3.247 ns late (own check) | 2.899 ns mean, 3.158 ns, 3.316 ns late | the same, new sink included | the same as revision 2 | R10, S19 |
| clock skew | within 0.7 ns | 0.467 ns at ss | 0.486 ns at ss | 0.486 ns at ss | 0.486 ns at ss | R10, S19 |
| power | at most 19.2 mW of clock at tt_025C_1v80 on the workload (half of release 1.2's 38.38 mW, run R4) | 17.87 mW of 118.10 mW | 18.32 mW of 119.37 mW | 18.32 mW of 119.38 mW | 18.32 mW of 119.38 mW | R10, S19 |
| static IR drop | 3% per rail | 0.035% (0.64 mV), fed at every met5 strap | 0.035% | 0.035% | 0.035% | R10, S19 |
| utilization | 46% at the start | 46.0% at the floorplan, 49.3% routed | 49.3% | 49.3% | 49.3% | R10, S19 |
| size | about 35,000 cells | 32,158 logic cells (32,169 synth_cells) | the same netlist | 32,202 logic cells (32,213 synth_cells) | 32,062 logic cells (32,073 synth_cells) | R10, S19 |
| spare cells | every row point within 150 um of a module, 100 um in the central spine | 190 modules, 1,900 cells, 146.1 um and 94.5 um at worst | unchanged | 12 cells of 6 modules used, 1,888 cells and 189 registers left | `inv_4` and `nand2_2` of module 123 and `buf_4` of module 116 used, module 152's `mux2_2` moved to `ID` bit 2, 1,884 cells and 189 registers left | CI floorplan check, R10, V4 |
| ECO changes | no banned cell of the kit update, at most 5% of instances changed | not applicable | 0 banned, 0 of 42,217 cells changed, 0 nets rerouted | 0 banned, no cell changed, 34 nets rerouted, base layers and via3 to met5 unchanged | 0 banned, no cell changed, 12 nets changed, base layers, li1 and via3 to met5 unchanged | R10, S19 |
| equivalence | netlist against its RTL | stitched netlist EQUIVALENT | final netlist EQUIVALENT | final netlist EQUIVALENT | final netlist EQUIVALENT | CI, R10, V4 |
| DRC, LVS | clean, with the kit's density rules | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | R10, S19 |
| timing simulation | the final netlist with its SDF at ss and ff: no timing-check violation outside the synchronizers' first stages, no mismatch, no unknown | 0 violations, 0 mismatches, 0 unknowns at ss and ff (51,238 and 51,323 cycles) | the same (51,242 and 51,327 cycles) | the same (51,242 and 51,327 cycles) | the same, and 0 mixed reads in the crossing test (362,111 and 367,515 cycles) | R10, V4 |
| register crossing across a core reset | an acknowledged read returns one whole word (interface description) | erratum D4 | erratum D4 | erratum D4: 75 mixed reads at ss and 24 at ff in the crossing test | revision 3's crossing, proved across both resets | F3, T5, V4 |
| table sequence begun in mid-bin | the usual sequence completes from any point (interface description) | erratum L1 | erratum L1 | erratum L1 | bench: ten points, every table write performed and every bin correct; fails on revision 3's RTL | S19 |

The layouts were first signed off in runs S9 to S11 and S19 (runs/signoff.csv),
and releases 1.3 to 1.7 rebuilt the first three byte for byte (runs R5, R6,
R8, R9 and R10). The port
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
| clock, core_clk | 10.0 ns at ss_100C_1v60 | setup slack +0.984 ns (func), +10.41 ns (shift at 50 ns) | S20 |
| hold | 50 ps uncertainty, at ss and ff | +0.117 ns at ff, +0.361 ns at ss | S20 |
| utilization | under 50% in release 1.3's outline | 46.1% at the floorplan, 49.6% routed | G8 |
| power | at most 24.0 mW of clock at tt_025C_1v80 on the workload at 100 MHz | 23.12 mW of 141.29 mW | S20 |
| timing simulation | the final netlist with its SDF at ss and ff at 10 ns | 0 violations outside the synchronizers' first stages and 12 set apart at registers without a reset during a core reset at ss, 0 mismatches, 0 unknowns, 0 mixed reads in the crossing test (409,362 and 429,404 cycles) | G8 |
| what differs | revision 4 with the same function, registers, `ID`, pins and cycles | a frame in 2.92 ms, the core reset released by twelve registers, 33,522 logic cells, its own timing views, laid out again from revision 4 (run G8) | S20 |

The grade's hand-off set is described in
[doc/integration.rst](doc/integration.rst#100-mhz-grade).

### Compact derivative

| target | required | compact derivative, updated kit | runs |
| --- | --- | --- | --- |
| outline | the 2:1 slot of 2,683.2 x 1,341.6 um | 2,683.18 x 1,340.96 um (3,598,037 um2) | S21 |
| clock, core_clk | 12.5 ns at ss_100C_1v60 | setup slack +1.550 ns (func), +10.27 ns (shift at 50 ns) | S21 |
| hold | 50 ps uncertainty, at ss and ff | +0.046 ns at ff, +0.301 ns at ss | S21 |
| power | at most 19.2 mW of clock and 119.4 mW in all at tt_025C_1v80 on the workload | 17.84 mW of 118.06 mW | S21 |
| utilization | reported | 58.5% at the floorplan, 62.6% routed | A3 |
| timing simulation | the final netlist with its SDF at ss and ff | 0 violations outside the synchronizers' first stages, 0 mismatches, 0 unknowns, 0 mixed reads in the crossing test (360,548 and 366,920 cycles) | A3 |
| what differs | revision 4 with the same function, registers, `ID`, cycles, port edges and pin order | its own abstract and timing views, 154 spare modules of 1,540 cells, 1,102 antenna diodes and no antenna load gate, laid out again from revision 4 (run A3) | S21 |

The derivative's first macro plan met every target at global route, with no
overflow (run A1), and at sign-off, so no second plan was tried. Laid out
again from revision 4 with antenna repair by diodes alone, it keeps 1.34 mW
of its total power goal and 1.550 ns of setup slack, and its hold slack at
ff is +0.046 ns. Its hand-off set is described in
[doc/integration.rst](doc/integration.rst#compact-derivative).

## Build and check

| command | what it does |
| --- | --- |
| `make ci` | the test command: model checks, the sign-off command's lock, design, bench, mutants and coverage checks, revision 2's model tests, bench and proofs, revision 4's bench and the proof of the crossing on its RTL, the flow through scan stitching with its floorplan and chain checks, equivalence of the stitched netlist with the RTL, and the early sign-off run; for the grade its design and bench checks, its flow through scan stitching with the floorplan check, the equivalence of that netlist and its early sign-off run; for the compact derivative its flow through scan stitching with the floorplan and chain checks and its early sign-off run |
| `make test` | model checks, the bench and the proofs of surviving mutants |
| `make vectors` | regenerates tests/cases from the reference model |
| `make synth`, `make place`, `make route`, `make gds`, `make handoff` | the flow's stages, to GDS and the hand-off views; results under build/dpe |
| `make eco` | the kit update: the updated kit, the ECO on the frozen routed database, and its hand-off set under build/dpe_eco |
| `make fix` | revision 2: the patched sources, their synthesis, the metal-only fix on the kit update's routed database, and its hand-off set under build/dpe_fix |
| `make fix-bench`, `make fix-proofs`, `make fix-equiv`, `make fix-masks` | revision 2's model tests and bench, its proofs, the fix's netlist against the patched RTL, and the masks that the fix changes |
| `make rev3` | revision 3: the patched sources, their synthesis, the metal-only fix on revision 2's routed database, and its hand-off set under build/dpe_rev3; the start of revision 4 |
| `make rev3-bench`, `make rev3-proofs`, `make rev3-equiv`, `make rev3-masks` | revision 3's bench, its proof of the crossing, the fix's netlist against revision 3's RTL, and its masks; outside CI and `make signoff` since release 1.8, and signed off with them in release 1.7 (commit 98b60f2) |
| `make rev4` | revision 4: the patched sources, their synthesis, the metal-only fix on revision 3's routed database, and its hand-off set under build/dpe_rev4 |
| `make rev4-bench`, `make rev4-proofs`, `make rev4-equiv`, `make rev4-masks`, `make rev4-picture` | revision 4's bench, the proof of the crossing across both resets on its RTL (failing on revision 2 as it must), the fix's netlist against revision 4's RTL, the masks that the fix changes, and a picture of the changed nets |
| `make grade` | the 100 MHz grade: revision 4's sources with the grade's patch, the flow's stages on the updated kit at 10 ns, and its hand-off set under build/dpe_100 |
| `make grade-bench`, `make grade-proofs`, `make grade-equiv`, `make grade-final-equiv`, `make grade-own-checks` | the grade's bench, its proofs, its stitched and final netlists against its RTL, and the own checks on its layout |
| `make compact` | the compact derivative: revision 4's patched sources, the flow's stages on the updated kit in the 2:1 slot, and its hand-off set under build/dpe_compact |
| `make compact-bench`, `make compact-equiv`, `make compact-final-equiv`, `make compact-own-checks` | the derivative's bench, its stitched and final netlists against revision 4's RTL, and the own checks on its layout |
| `make timing-sim` | the twelve timing simulations, each final netlist with its SDF at ss_100C_1v60 and ff_n40C_1v95; `make timing-sim-erratum` runs the crossing test on revision 2's netlist |
| `make signoff` | builds the six configurations to their hand-off views, runs the whole sign-off of the six configurations three at a time, the own checks of each, the final equivalence of the fixes, the grade and the derivative, the fixes' mask checks and the twelve timing simulations, in 109 minutes (run R11); `SIGNOFF_OPTIONS=--release` for a release |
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
| eco/, grade/, compact/ | the kit update's ECO, the patches of revisions 2 to 4 with their fix stage and edits, and the settings of the grade and the derivative |
| signoff/ | the sign-off configurations, the locked limits and the own checks |
| tools/ | everything that names a tool |
| doc/, runs/ | the documents, and the run table, run records and pictures |
