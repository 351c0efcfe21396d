{
 "top": "fanon_wme",
 "files": [
  "rtl/wme_pkg.sv",
  "rtl/fanon_wme.sv",
  "rtl/wme_clk_div.sv",
  "rtl/wme_clock_gate.sv",
  "rtl/wme_cmpl_table.sv",
  "rtl/wme_csr.sv",
  "rtl/wme_desc_table.sv",
  "rtl/wme_dev_ingress.sv",
  "rtl/wme_dup.sv",
  "rtl/wme_fabric_master.sv",
  "rtl/wme_hdr_build.sv",
  "rtl/wme_id_order.sv",
  "rtl/wme_intercept.sv",
  "rtl/wme_mbist.sv",
  "rtl/wme_port_slice.sv",
  "rtl/wme_reset_sync.sv",
  "rtl/wme_retire.sv",
  "rtl/wme_seq_table.sv",
  "rtl/wme_sram_256x128.sv",
  "rtl/wme_sram_256x32.sv",
  "rtl/wme_sram_64x256.sv",
  "rtl/wme_sram_rf128x64.sv",
  "rtl/wme_stage_bank.sv",
  "rtl/wme_staging.sv",
  "rtl/wme_sync.sv",
  "rtl/wme_tap.sv",
  "rtl/wme_table_window.sv",
  "rtl/wme_track_seg.sv",
  "rtl/wme_tracker.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.68,
   "target_ns": 0.68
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
  "sync": true
 },
 "more_resets": [
  {
   "port": "regs_rst_n",
   "active": "low",
   "sync": true
  },
  {
   "port": "tap_trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tb_fanon_wme",
  "files": [
   "tb/tb_axi_pkg.sv",
   "tb/tb_fanon_wme.sv",
   "tb/wme_ref_model.sv",
   "tb/wme_tb_csr_master.sv",
   "tb/wme_tb_device.sv",
   "tb/wme_tb_fabric.sv",
   "tb/wme_tb_rdma.sv",
   "tb/wme_tb_tap_driver.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 10,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=small",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=ordering",
   "+test=windows",
   "+test=tables",
   "+test=strobes",
   "+test=resets",
   "+test=bist",
   "+test=bist_faults +macro_fault=all",
   "+test=bist_irq"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/wme_ref_model.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256",
  "fakeram7_256x32",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/fanon_wme_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_beat_rate_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}