{
 "top": "l1d_top",
 "files": [
  "rtl/lib/l1d_handshake_receive.v",
  "rtl/lib/l1d_reset_sync.v",
  "rtl/lib/l1d_sram_256x32.v",
  "rtl/lib/l1d_sram_256x64.v",
  "rtl/lib/l1d_sram_32x46.v",
  "rtl/lib/l1d_sync.v",
  "build/l1d_top_rev2/src/rtl/bank/l1d_bank.v",
  "build/l1d_top_rev2/src/rtl/bank/l1d_bank_fill_buffer.v",
  "build/l1d_top_rev2/src/rtl/bank/l1d_bank_mbist.v",
  "build/l1d_top_rev2/src/rtl/bank/l1d_bank_merge.v",
  "build/l1d_top_rev2/src/rtl/bank/l1d_bank_miss.v",
  "build/l1d_top_rev2/src/rtl/bank/l1d_bank_pipeline.v",
  "build/l1d_top_rev2/src/rtl/bank/l1d_bank_plru.v",
  "build/l1d_top_rev2/src/rtl/bank/l1d_bank_probe.v",
  "build/l1d_top_rev2/src/rtl/bank/l1d_bank_store_queue.v",
  "build/l1d_top_rev2/src/rtl/bank/l1d_bank_sweep.v",
  "build/l1d_top_rev2/src/rtl/bank/l1d_bank_wake.v",
  "build/l1d_top_rev2/src/rtl/bank/l1d_bank_writeback.v",
  "build/l1d_top_rev2/src/rtl/top/l1d_ahb_slave.v",
  "build/l1d_top_rev2/src/rtl/top/l1d_east_channel_queue.v",
  "build/l1d_top_rev2/src/rtl/top/l1d_east_credit_issue.v",
  "build/l1d_top_rev2/src/rtl/top/l1d_east_fill_queue.v",
  "build/l1d_top_rev2/src/rtl/top/l1d_east_hub.v",
  "build/l1d_top_rev2/src/rtl/top/l1d_east_probe_queue.v",
  "build/l1d_top_rev2/src/rtl/top/l1d_east_request_arbiter.v",
  "build/l1d_top_rev2/src/rtl/top/l1d_east_writeback_arbiter.v",
  "build/l1d_top_rev2/src/rtl/top/l1d_event_counters.v",
  "build/l1d_top_rev2/src/rtl/top/l1d_mbist_ctrl.v",
  "build/l1d_top_rev2/src/rtl/top/l1d_pipe_stage.v",
  "build/l1d_top_rev2/src/rtl/top/l1d_regs.v",
  "build/l1d_top_rev2/src/rtl/top/l1d_south.v",
  "build/l1d_top_rev2/src/rtl/top/l1d_tap.v",
  "build/l1d_top_rev2/src/rtl/top/l1d_top.v",
  "build/l1d_top_rev2/src/rtl/top/l1d_west_hub.v",
  "build/l1d_top_rev2/src/rtl/top/l1d_west_load_port.v",
  "build/l1d_top_rev2/src/rtl/top/l1d_west_store_queue.v",
  "build/l1d_top_rev2/src/rtl/top/l1d_west_wake_arbiter.v"
 ],
 "inc": [
  "rtl/lib"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  },
  {
   "port": "tck",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "l1d_tb",
  "files": [
   "build/l1d_top_rev2/src/model/l1d_model.sv",
   "build/l1d_top_rev2/src/tb/l1d_tb_pkg.sv",
   "build/l1d_top_rev2/src/tb/l1d_tb_core.sv",
   "build/l1d_top_rev2/src/tb/l1d_tb_l2.sv",
   "build/l1d_top_rev2/src/tb/l1d_tb_ahb.sv",
   "build/l1d_top_rev2/src/tb/l1d_tb_tap.sv",
   "build/l1d_top_rev2/src/tb/l1d_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=fill_burst",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=races",
   "+test=reset_core",
   "+test=reset_fabric",
   "+test=mbist_one +mbist_fault=u_bank3.u_data2.u_macro +mbist_fault_addr=91 +mbist_fault_bit=17 +mbist_fault_value=1 +mbist_expect_macro=32",
   "+test=mbist_all +mbist_fault=u_bank6.u_tag1.u_macro +mbist_fault_addr=19 +mbist_fault_bit=40 +mbist_fault_value=0 +mbist_expect_macro=65",
   "+test=registers",
   "+test=tap",
   "+test=miss_stream"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "build/l1d_top_rev2/src/model/l1d_model.sv",
 "macros": [
  "l1d_bank",
  "fakeram_256x64",
  "fakeram_32x46",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/l1d_top/config.mk",
  "sdc": [
   "constraints/l1d_top/func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
