# DPE, Doppler processing engine

The DPE is the block floating-point Doppler processing engine of a corner-radar
baseband SoC. It reads range-processed cube data (four receive channels, 7-bit
I/Q mantissas with a shared exponent), runs a 128-point Doppler FFT over the
chirps of every range bin with two radix-2 butterfly engines, and returns the
spectra to cube memory in the input format and a four-channel magnitude sum to
the CFAR block. It is one flat block, `dpe`, in sky130hd at 80 MHz, with nine
256 x 32 SRAMs and about 32,000 standard cells.

![placed dpe, run P1](runs/place-p1.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. The RTL passes its testbench, the placed
database meets timing at the slow corner with ideal clocks, and the scan
chains, clock tree, routing, GDS and the whole sign-off run are still open.
Open items stand in `signoff/pending` and `tb/pending`, and runs are recorded
in [runs/](runs/runs.rst).

| target | required | measured | run |
| --- | --- | --- | --- |
| clock, core_clk | 12.5 ns at ss_100C_1v60 | placed setup worst slack +0.49 ns, ideal clock, estimated wires | P1 |
| hold | 50 ps uncertainty, ss and ff | placed hold worst slack +0.28 ns at ss, ideal clock; ff not yet timed | P1 |
| setup uncertainty | 0.4 ns | in both modes' constraints | P1 |
| cube stream budgets | 5.6 ns in and out | in the constraints; early sign-off run passes | P1 |
| CFAR stream budgets | 4.4 ns in and out | in the constraints; early sign-off run passes | P1 |
| register port budgets | 20 ns in and out on reg_clk | in the constraints; early sign-off run passes | P1 |
| starting utilization | 46% | 46.0% at the floorplan, 48.8% placed | P1 |
| clock insertion delay | at most 3.5 ns | no clock tree yet | |
| clock skew | within 0.7 ns | no clock tree yet | |
| static IR drop | 3% per rail | not yet analysed | |
| throughput | at most 1,152 cycles a bin | 1,135 cycles | bench `workload` |
| frame time | under 4 ms | 291,741 cycles, 3.65 ms | bench `workload` |
| size | about 35,000 cells | 32,073 standard cells after synthesis | P1 |
| banned cells of the kit update | none after the ECO | 0 placed | P1 |

Run P1 is the first placement of the full RTL (commit a4ee247 of the RTL, flow
of commit 1a36da6); the bench figures come from the sign-off command's bench
check on commit 9d5af78.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: model checks, the sign-off command's lock, design, bench, mutants and coverage checks, the flow through placement with its checks, equivalence of the placed netlist with the RTL, and the early sign-off run |
| `make test` | model checks and the bench |
| `make vectors` | regenerates tests/cases from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow's stages; results under build/dpe |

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
