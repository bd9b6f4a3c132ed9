{
 "top": "pme",
 "files": [
  "rtl/pme_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/assertion_enable.sv",
  "rtl/counter_sram.sv",
  "rtl/bank_queue.sv",
  "rtl/counter_bank.sv",
  "rtl/decay_sweep.sv",
  "rtl/migration_table.sv",
  "rtl/mbist_slice.sv",
  "rtl/pme_slice.sv",
  "rtl/access_distributor.sv",
  "rtl/verdict_merge.sv",
  "rtl/staging_sram.sv",
  "rtl/staging_buffer.sv",
  "rtl/copy_engine.sv",
  "rtl/commit_control.sv",
  "rtl/apb_regs.sv",
  "rtl/core_registers.sv",
  "rtl/mbist_control.sv",
  "rtl/mbist_staging.sv",
  "rtl/pme.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "pme_tb",
  "files": [
   "tb/pme_ref_pkg.sv",
   "tb/pme_bench_pkg.sv",
   "tb/pme_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=throughput",
   "+test=latency",
   "+test=copy",
   "+test=virus",
   "+test=resets",
   "+test=reset_crossing",
   "+test=drain",
   "+test=bist",
   "+test=bist_fault +sram_stuck=u_slice2.*g_bank[1].g_sram[0] +sram_stuck_bit=5 +sram_stuck_value=1 +bist_expect=400",
   "+test=review",
   "+test=abort",
   "+test=pool"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/pme_ref_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram7_64x256",
  "pme_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/pme/config.tcl",
  "sdc": [
   "constraints/pme_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
