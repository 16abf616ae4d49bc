{
 "top": "karst_scr",
 "files": [
  "rtl/scr_sync.sv",
  "rtl/scr_reset_sync.sv",
  "rtl/scr_clock_gate.sv",
  "rtl/scr_gray_decode.sv",
  "rtl/scr_sram_256x128.sv",
  "rtl/scr_sram_256x64.sv",
  "rtl/scr_rf_2clk_64x64.sv",
  "rtl/scr_async_fifo_ram.sv",
  "rtl/scr_intake.sv",
  "rtl/scr_meta_bits.sv",
  "rtl/scr_meta_miss.sv",
  "rtl/scr_meta_queue.sv",
  "rtl/scr_meta_cache.sv",
  "rtl/scr_order_tracker.sv",
  "rtl/scr_order.sv",
  "rtl/scr_expand.sv",
  "rtl/scr_compress.sv",
  "rtl/scr_engine.sv",
  "rtl/scr_resp.sv",
  "rtl/scr_mem_port.sv",
  "rtl/karst_scr.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.714,
   "target_ns": 0.714
  },
  {
   "port": "clk_mc",
   "period_ns": 1.25,
   "target_ns": 1.25
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_mc_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "karst_scr_tb",
  "files": [
   "tb/scr_tb_pkg.sv",
   "tb/scr_ref_model.sv",
   "tb/hbm_controller_model.sv",
   "tb/scr_axi_master.sv",
   "tb/karst_scr_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=smoke,flush,early_data,backpressure,victim_hint",
   "+test=workload",
   "+test=write_rate,mixed,mixed_stream",
   "+test=latency,update_slots",
   "+test=random_read,random_writes +watchdog_us=400",
   "+test=ordering,armed_reads,same_edge,neighbour_update",
   "+test=errors,error_retire,config_order,quiet_writes",
   "+test=reset_core,reset_both +verilator+rand+reset+2",
   "+test=reset_mc,lost_writes,reset_fill +verilator+rand+reset+2",
   "+test=prefetch +verilator+rand+reset+2",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/specification.rst",
 "model": null,
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}