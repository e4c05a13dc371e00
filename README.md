# DPE, Doppler processing engine

The DPE is the block floating-point Doppler processing engine of a corner-radar
baseband SoC. It reads range-processed cube data (four receive channels, 7-bit
I/Q mantissas with a shared exponent), runs a 128-point Doppler FFT over the
chirps of every range bin with two radix-2 butterfly engines, and returns the
spectra to cube memory in the input format and a four-channel magnitude sum to
the CFAR block. It is one flat block, `dpe`, in sky130hd at 80 MHz, with nine
256 x 32 SRAMs and about 32,000 standard cells.

![routed dpe, run S2](runs/final-s2.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The block is signed off: `make signoff` from a clean checkout of commit
eef4c13 (run S3) printed SIGNOFF PASS, and the project's own checks passed.
The RTL is frozen at commit 9d5af78, and the open list is empty. The ECO for
the late kit update is not made yet. Runs are recorded in
[runs/](runs/runs.rst).

| target | required | measured | run |
| --- | --- | --- | --- |
| clock, core_clk | 12.5 ns at ss_100C_1v60 | setup slack +0.848 ns (func), +9.84 ns (shift) | S2, S3 |
| hold | 50 ps uncertainty, at ss and ff | hold slack +0.074 ns at ff, +0.258 ns at ss | S2, S3 |
| setup uncertainty | 0.4 ns | in both modes' constraints; sdc check passes | S2, S3 |
| cube stream budgets | 5.6 ns in and out | sdc check passes | S2, S3 |
| CFAR stream budgets | 4.4 ns in and out | sdc check passes | S2, S3 |
| register port budgets | 20 ns in and out on reg_clk | sdc check passes | S2, S3 |
| starting utilization | 46% | 46.0% at the floorplan; 49.6% routed by the specification's count | S2, S3 |
| clock insertion delay | at most 3.5 ns (plan 3.35) | 3.202 ns mean at ss; 3.374 ns at the latest register by the own clock check | S2, S3 |
| clock skew | within 0.7 ns | 0.430 ns at ss | S2, S3 |
| static IR drop | 3% per rail | 0.035% (0.64 mV), fed at every met5 strap | S2, S3 |
| throughput | at most 1,152 cycles a bin | 1,135 cycles | S2, S3 |
| frame time | under 4 ms | 291,741 cycles, 3.65 ms | S2, S3 |
| size | about 35,000 cells | 32,160 standard cells after synthesis | S2, S3 |
| banned cells of the kit update | none after the ECO | 0 in the routed layout; the update needs at least 19 changes | D1 |
| DRC, LVS | clean | 0 markers, LVS clean | S2, S3 |

Runs S2 and S3 give the same layout, of commit 5ed88ba and its documents' commit eef4c13. Power is 137.8 mW at tt_025C_1v80 on
the workload, 60.1 mW of it in the SRAMs at 4 mW each as the specification
states for analysis. SRAM timing and power rest on typical-only views and are
estimates. The ECO for the kit update is not made yet.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: model checks, the sign-off command's lock, design, bench, mutants and coverage checks, the flow through scan stitching with its floorplan and chain checks, equivalence of the stitched netlist with the RTL, and the early sign-off run |
| `make test` | model checks and the bench |
| `make vectors` | regenerates tests/cases from the reference model |
| `make synth`, `make place`, `make route`, `make gds`, `make handoff` | the flow's stages, to GDS and the hand-off views; results under build/dpe |
| `make signoff` | builds to the hand-off views, runs the whole sign-off and the own checks (about 45 minutes) |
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
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, review and integration notes |
| runs/ | run table, run records and pictures |
