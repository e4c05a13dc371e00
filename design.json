{
 "top": "dpe",
 "files": [
  "rtl/dpe_aligner.sv",
  "rtl/dpe_bank.sv",
  "rtl/dpe_bexp.sv",
  "rtl/dpe_clk_gate.sv",
  "rtl/dpe_core_rst.sv",
  "rtl/dpe_csr.sv",
  "rtl/dpe_csr_core.sv",
  "rtl/dpe_engine.sv",
  "rtl/dpe_fft.sv",
  "rtl/dpe_gather.sv",
  "rtl/dpe_reader.sv",
  "rtl/dpe_recomp.sv",
  "rtl/dpe_rst_sync.sv",
  "rtl/dpe_seq.sv",
  "rtl/dpe_skid.sv",
  "rtl/dpe_sram.sv",
  "rtl/dpe_sync2.sv",
  "rtl/dpe_table.sv",
  "rtl/dpe_unload.sv",
  "rtl/dpe_xbar.sv",
  "rtl/dpe.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 12.5,
   "target_ns": 12.5
  },
  {
   "port": "reg_clk",
   "period_ns": 50,
   "target_ns": 50
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "dpe_tb",
  "files": [
   "tb/dpe_checks.sv",
   "tb/dpe_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=cases",
   "+test=stalls +seed=1",
   "+test=stalls +seed=2",
   "+test=core_reset +seed=1",
   "+test=core_reset +seed=2",
   "+test=reg_reset +seed=1",
   "+test=reset_min +seed=1",
   "+test=reset_min +seed=3",
   "+test=csr +seed=1",
   "+test=table_reset +seed=1"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/dpe_model.py",
 "macros": [
  "sky130_sram_1kbyte_1rw1r_32x256_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_bin_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}