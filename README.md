# DPE, Doppler processing engine

The DPE is the block floating-point Doppler processing engine of a corner-radar
baseband SoC. It reads range-processed cube data (four receive channels, 7-bit
I/Q mantissas with a shared exponent), runs a 128-point Doppler FFT over the
chirps of every range bin with two radix-2 butterfly engines, and returns the
spectra to cube memory in the input format and a four-channel magnitude sum to
the CFAR block. It is one flat block, `dpe`, in sky130hd at 80 MHz, with nine
256 x 32 SRAMs and about 32,000 standard cells, and it carries spare cells
for fixes in metal alone.

![routed dpe, runs S6 and R2](runs/final-s6.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the integration notes, with
both hand-off sets, in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.1 is commit 7c3f72d. It adds 190 modules of spare cells to the
frozen design's base layers, so that a functional fix after the chip's base
layers are made can be done in metal alone (specification, section Spare
cells), and takes the late kit update again on the new database. The RTL is
unchanged, frozen at commit 9d5af78. `make signoff SIGNOFF_OPTIONS=--release`
from a clean checkout of it (run R2) rebuilt both levels, the frozen design
and the ECO of the kit update, and the sign-off command gave SIGNOFF PASS with
`--release` for both configurations, signoff/dpe.toml and
signoff/dpe_eco.toml. The project's own checks passed on both layouts. On the
frozen layout the updated kit fails nothing, so the ECO changes no cell and
reroutes no net. The open list is empty. Runs are recorded in
[runs/](runs/runs.rst).

| target | required | frozen design | ECO, updated kit | runs |
| --- | --- | --- | --- | --- |
| clock, core_clk | 12.5 ns at ss_100C_1v60 | setup slack +1.437 ns (func), +10.43 ns (shift) | +1.387 ns (func), +10.12 ns (shift) | R2 (S6, S7) |
| hold | 50 ps uncertainty, at ss and ff | +0.066 ns at ff, +0.262 ns at ss | +0.073 ns at ff, +0.285 ns at ss | R2 (S6, S7) |
| setup uncertainty | 0.4 ns | in both modes' constraints; sdc check passes | the same | R2 (S6, S7) |
| cube stream budgets | 5.6 ns in and out | sdc check passes | the same | R2 (S6, S7) |
| CFAR stream budgets | 4.4 ns in and out | sdc check passes | the same | R2 (S6, S7) |
| register port budgets | 20 ns in and out on reg_clk | sdc check passes | the same | R2 (S6, S7) |
| starting utilization | 46% | 46.0% at the floorplan; 50.1% routed by the specification's count | 50.1% | R2 (S6, S7) |
| clock insertion delay | at most 3.5 ns (specification's target 3.35) | 3.104 ns mean; 3.294 ns at the latest register (own check) | 3.162 ns mean; 3.354 ns at the latest register | R2 (S6, S7) |
| clock skew | within 0.7 ns | 0.417 ns at ss | 0.426 ns at ss | R2 (S6, S7) |
| static IR drop | 3% per rail | 0.035% (0.64 mV), fed at every met5 strap | 0.035% | R2 (S6, S7) |
| throughput | at most 1,152 cycles a bin | 1,135 cycles | the same RTL | R2 (S6, S7) |
| frame time | under 4 ms | 291,741 cycles, 3.65 ms | the same RTL | R2 (S6, S7) |
| size | about 35,000 cells | 32,158 logic cells in the synthesized netlist (sign-off's logic_cells; 32,169 with its 9 buffers and 2 tie cells, synth_cells) | the same netlist | R2 (S6) |
| spare cells | plan: every row point within 150 um of a module, 100 um in the central spine | 190 modules, 1,900 cells; 146.1 um and 94.5 um at worst | the same cells, unchanged | CI floorplan check on the layout of S6 and R2; S7 |
| banned cells of the kit update | none after the ECO | 0 | 0, clock tree included | R2 (S7) |
| ECO changes | at most 5% of instances | not applicable | 0 of 43,226 placed cells; 0 nets rerouted | R2 (S7) |
| DRC, LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | R2 (S6, S7) |

The figures come from run R2, which repeated those of runs S6 (frozen design,
layout of commit 092a5d8) and S7 (its ECO) exactly. The size row gives
sign-off's count of the synthesized netlist without buffers and ties, which
is what its size check holds to the plan; the synthesis log counts 32,178
instances, the nine SRAMs included. The spare distances come from the CI
floorplan check. Power is 138.5 mW at tt_025C_1v80 on the workload (139.9 mW
with the updated kit), of which the power check gives the nine SRAMs 60.1 mW:
their typical Liberty on the workload and the 4 mW each that the
specification sets for IR analysis, which the check adds. SRAM timing and
power rest on typical-only views and are estimates. The IR drop leaves out
the SoC grid's share of the 3%, and metal density is not checked.

### Changes from release 1.0

- 190 spare modules (1,900 cells) are fixed before global placement, tied off
  and listed in both hand-off sets (`dpe_spares.tsv`,
  `dpe_spare_modules.tsv`). Utilization rises from 49.7% to 50.1%.
- The scan enable tree keeps its branches within 500 um and its leaves within
  200 um, and the clock tree's pads stop 0.1 ns short of the latest sink
  (record P2 to P5).
- The ECO stage puts back the wires that repair drops on unchanged nets (14
  nets rerouted in 1.0, none now), splits cells of the a2111 and o2111
  families, and clears fill round every banned cell before its swap. A
  planted run swapped one cell of each banned family (record E3).
- The abstract's outline, pin shapes and obstructions are those of 1.0.

Release 1.0 is commit 5d35a63 (run R1, without spare cells). To rebuild it,
check that commit out in a checkout of its own and run `make signoff` there,
for example `git worktree add ../dpe-1.0 5d35a63` and then
`make -C ../dpe-1.0 signoff`.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: model checks, the sign-off command's lock, design, bench, mutants and coverage checks, the flow through scan stitching with its floorplan and chain checks, equivalence of the stitched netlist with the RTL, and the early sign-off run |
| `make test` | model checks, the bench and the proofs of surviving mutants |
| `make vectors` | regenerates tests/cases from the reference model |
| `make synth`, `make place`, `make route`, `make gds`, `make handoff` | the flow's stages, to GDS and the hand-off views; results under build/dpe |
| `make eco` | the kit update: the updated kit, the ECO on the frozen routed database, and its hand-off set under build/dpe_eco |
| `make signoff` | builds both levels to their hand-off views, runs the whole sign-off of signoff/dpe.toml and signoff/dpe_eco.toml and both sets of own checks (about 90 minutes); `SIGNOFF_OPTIONS=--release` for a release |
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
| eco/ | the ECO stage of the kit update and its change count |
| signoff/ | the sign-off configurations of both levels, the locked limits and the own checks |
| doc/ | specification, interface, review and integration notes |
| runs/ | run table, run records and pictures |
