{
 "top": "nce_top",
 "files": [
  "build/q1p/src/rtl/nce_cmd_fifo.v",
  "build/q1p/src/rtl/nce_rsp_fifo.v",
  "build/q1p/src/rtl/nce_phy_if.v",
  "build/q1p/src/rtl/nce_rd_stage.v",
  "build/q1p/src/rtl/nce_pg_stage.v",
  "build/q1p/src/rtl/nce_apb_bridge.v",
  "build/q1p/src/rtl/nce_regs.v",
  "build/q1p/src/rtl/nce_cmd_in.v",
  "build/q1p/src/rtl/nce_desc_queue.v",
  "build/q1p/src/rtl/nce_die_ctx.v",
  "build/q1p/src/rtl/nce_sched.v",
  "build/q1p/src/rtl/nce_seq.v",
  "build/q1p/src/rtl/nce_cpl.v",
  "build/q1p/src/rtl/nce_top.v",
  "build/q1p/src/rtl/ihp/nce_sync.v",
  "build/q1p/src/rtl/ihp/nce_reset_sync.v",
  "build/q1p/src/rtl/ihp/nce_clock_gate.v",
  "build/q1p/src/rtl/ihp/nce_sram_1p_256x64.v",
  "build/q1p/src/rtl/ihp/nce_sram_2p_512x32.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "phy_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "apb_clk",
   "period_ns": 25.0,
   "target_ns": 25.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "phy_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "nce_tb",
  "files": [
   "build/q1p/src/model/nce_ref_model.sv",
   "build/q1p/src/tb/nce_tb_pkg.sv",
   "build/q1p/src/tb/nand_model.sv",
   "build/q1p/src/tb/phy_model.sv",
   "build/q1p/src/tb/ecc_models.sv",
   "build/q1p/src/tb/apb_master.sv",
   "build/q1p/src/tb/cmd_source.sv",
   "build/q1p/src/tb/nce_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=urgent",
   "+test=multiplane",
   "+test=backpressure",
   "+test=core_reset",
   "+test=phy_reset",
   "+test=apb_reset",
   "+test=registers",
   "+test=reject",
   "+test=lun +seed=1",
   "+test=races",
   "+test=random +seed=11"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/q1p/src/model/nce_ref_model.sv",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "q1p/q1p.mk",
  "sdc": [
   "constraints/nce_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_bus_page_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
