{
 "top": "unst_bpu",
 "files": [
  "rtl/bpu_pkg.sv",
  "rtl/bpu_async_reset_sync.sv",
  "rtl/bpu_bimodal_channel.sv",
  "rtl/bpu_clock_gate.sv",
  "rtl/bpu_core.sv",
  "rtl/bpu_corrector.sv",
  "rtl/bpu_fold.sv",
  "rtl/bpu_frontend.sv",
  "rtl/bpu_history.sv",
  "rtl/bpu_init.sv",
  "rtl/bpu_loop.sv",
  "rtl/bpu_loop_lookup.sv",
  "rtl/bpu_mbist.sv",
  "rtl/bpu_pick.sv",
  "rtl/bpu_predict.sv",
  "rtl/bpu_ram_1p.sv",
  "rtl/bpu_ram_2p.sv",
  "rtl/bpu_regport_core.sv",
  "rtl/bpu_regport_port.sv",
  "rtl/bpu_reset_sync.sv",
  "rtl/bpu_ring.sv",
  "rtl/bpu_sync.sv",
  "rtl/bpu_tage_channel.sv",
  "rtl/bpu_tap.sv",
  "rtl/bpu_update.sv",
  "rtl/unst_bpu.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "port_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "tck",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "port_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "unst_bpu_tb",
  "files": [
   "tb/bpu_fault_pkg.sv",
   "tb/bpu_tb_pkg.sv",
   "tb/bpu_ref_model.sv",
   "tb/unst_bpu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=random +seed=1 +alloc_toggle=1",
   "+test=random +seed=2 +mix=stress +alloc_toggle=1",
   "+test=resets+regport +seed=3",
   "+test=bist",
   "+test=bist_fault+bist_resets+bist_read+bist_traffic+bist_hold +seed=5",
   "+test=bad_tags+fixed_lag+tap +seed=6",
   "+test=controls+alloc_disable +seed=8",
   "+tck_phase_ns=9.8 +port_phase_ns=5.7 +test=bist+resets+regport+bist_fault+bist_resets+bist_read+bist_traffic+bist_hold +seed=9",
   "+tck_phase_ns=16.2 +port_phase_ns=8.8 +test=resets+regport+bist_fault+bist_resets+bist_read+bist_traffic+bist_hold +seed=10",
   "+tck_phase_ns=0.8 +test=bist",
   "+tck_phase_ns=10.8 +test=bist"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/bpu_ref_model.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/layout.mk",
  "sdc": [
   "constraints/func.sdc"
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
