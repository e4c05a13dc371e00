# DPE, Doppler processing engine

The DPE is the block floating-point Doppler processing engine of a corner-radar
baseband SoC. It reads range-processed cube data (four receive channels, 7-bit
I/Q mantissas with a shared exponent), runs a 128-point Doppler FFT over the
chirps of every range bin with two radix-2 butterfly engines, and returns the
spectra to cube memory in the input format and a four-channel magnitude sum to
the CFAR block. It is one flat block, `dpe`, in sky130hd at 80 MHz, with nine
256 x 32 SRAMs and about 32,000 standard cells.

![routed dpe, runs S4 and R1](runs/final-s4.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the integration notes, with
both hand-off sets, in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.0 is commit 5d35a63. `make signoff SIGNOFF_OPTIONS=--release` from a
clean checkout of it (run R1) rebuilt both levels, the frozen design and the
ECO of the late kit update, and the sign-off command gave SIGNOFF PASS with
`--release` for both configurations, signoff/dpe.toml and
signoff/dpe_eco.toml. The project's own checks passed on both layouts. The
RTL is frozen at commit 9d5af78 and the open list is empty. On the frozen
layout the updated kit fails nothing, so the ECO changes no cell. Runs are
recorded in [runs/](runs/runs.rst).

Main holds release 1.1 as it is being signed off: spare cells in the frozen
design's base layers (specification, section Spare cells), with the RTL
unchanged, and the kit update taken again on the new database. Whole sign-off
runs of both configurations passed on it (runs S6 and S7), and the
clean-checkout release run is still to come, so 1.0 remains the signed-off
release until then.

| target | required | frozen design | ECO, updated kit | runs |
| --- | --- | --- | --- | --- |
| clock, core_clk | 12.5 ns at ss_100C_1v60 | setup slack +1.375 ns (func), +9.99 ns (shift) | +1.338 ns (func), +9.63 ns (shift) | R1 (S4, S5) |
| hold | 50 ps uncertainty, at ss and ff | +0.088 ns at ff, +0.375 ns at ss | +0.089 ns at ff, +0.375 ns at ss | R1 (S4, S5) |
| setup uncertainty | 0.4 ns | in both modes' constraints; sdc check passes | the same | R1 (S4, S5) |
| cube stream budgets | 5.6 ns in and out | sdc check passes | the same | R1 (S4, S5) |
| CFAR stream budgets | 4.4 ns in and out | sdc check passes | the same | R1 (S4, S5) |
| register port budgets | 20 ns in and out on reg_clk | sdc check passes | the same | R1 (S4, S5) |
| starting utilization | 46% | 46.0% at the floorplan; 49.7% routed by the specification's count | 49.7% | R1 (S4, S5) |
| clock insertion delay | at most 3.5 ns (specification's target 3.35) | 3.123 ns mean; 3.286 ns at the latest register (own check) | 3.182 ns mean; 3.348 ns at the latest register | R1 (S4, S5) |
| clock skew | within 0.7 ns | 0.397 ns at ss | 0.407 ns at ss | R1 (S4, S5) |
| static IR drop | 3% per rail | 0.035% (0.64 mV), fed at every met5 strap | 0.035% | R1 (S4, S5) |
| throughput | at most 1,152 cycles a bin | 1,135 cycles | the same RTL | R1 (S4, S5) |
| frame time | under 4 ms | 291,741 cycles, 3.65 ms | the same RTL | R1 (S4, S5) |
| size | about 35,000 cells | 32,160 standard cells after synthesis | the same | R1 (S4, S5) |
| banned cells of the kit update | none after the ECO | 0 | 0, clock tree included | R1 (S5, E2) |
| ECO changes | at most 5% of instances | not applicable | 0 of 41,070 placed cells | R1 (S5, E2) |
| DRC, LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | R1 (S4, S5) |

The figures come from run R1, which repeated those of runs S4 (frozen design,
commit 43c7f1c) and S5 (its ECO) exactly. Power is 138.2 mW at tt_025C_1v80 on the
workload (139.6 mW with the updated kit). Of it, the power check gives the
nine SRAMs 60.1 mW: 24.1 mW from their typical Liberty on the workload (2.6 to
3.1 mW each) and the 4 mW each that the specification sets for IR analysis,
which the check adds. The IR analysis used the same 6.6 to 7.1 mW per SRAM.
SRAM timing and power rest on typical-only views and are estimates. The IR
drop leaves out the SoC grid's share of the 3%, and metal density is not
checked.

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
