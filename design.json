{
 "top": "sf_slice",
 "files": [
  "rtl/sf_pkg.sv",
  "rtl/sf_bank.sv",
  "rtl/sf_bank_match.sv",
  "rtl/sf_bank_plru.sv",
  "rtl/sf_bank_resolve.sv",
  "rtl/sf_bank_secded_correct.sv",
  "rtl/sf_bank_secded_encode.sv",
  "rtl/sf_bank_secded_syndrome.sv",
  "rtl/sf_bank_update.sv",
  "rtl/sf_clock_gate.sv",
  "rtl/sf_lookup_queue.sv",
  "rtl/sf_out_queue.sv",
  "rtl/sf_regs.sv",
  "rtl/sf_remap.sv",
  "rtl/sf_remap_lookup.sv",
  "rtl/sf_remap_registers.sv",
  "rtl/sf_remap_select.sv",
  "rtl/sf_remap_select_mux.sv",
  "rtl/sf_req_queue.sv",
  "rtl/sf_reset_sync.sv",
  "rtl/sf_response_queue.sv",
  "rtl/sf_return.sv",
  "rtl/sf_return_merge.sv",
  "rtl/sf_ring_node.sv",
  "rtl/sf_scheduler.sv",
  "rtl/sf_slice.sv",
  "rtl/sf_snoop_line.sv",
  "rtl/sf_snoop_queue.sv",
  "rtl/sf_sram.sv",
  "rtl/sf_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sf_slice_tb",
  "files": [
   "tb/models/fakeram_upset_pkg.sv",
   "tb/models/fakeram_256x128.sv",
   "model/sf_interface_pkg.sv",
   "model/sf_model.sv",
   "tb/sf_bench_if.sv",
   "tb/sf_bench_pkg.sv",
   "tb/sf_test_pkg.sv",
   "tb/sf_mesh_stop.sv",
   "tb/sf_slice_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=one_bank +then=credit_loop",
   "+test=eviction",
   "+test=streams",
   "+test=errors",
   "+test=misroute",
   "+test=boot",
   "+test=ordering",
   "+test=mesh_reset",
   "+test=ring_reset",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/sf_model.sv",
 "macros": [
  "fakeram_256x128",
  "sf_bank",
  "sf_remap"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/sf_slice/config.mk",
  "sdc": [
   "constraints/sf_slice.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}