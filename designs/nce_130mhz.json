{
 "top": "nce_top",
 "files": [
  "build/eco1/src/rtl/nce_cmd_fifo.v",
  "build/eco1/src/rtl/nce_rsp_fifo.v",
  "build/eco1/src/rtl/nce_phy_if.v",
  "build/eco1/src/rtl/nce_rd_stage.v",
  "build/eco1/src/rtl/nce_pg_stage.v",
  "build/eco1/src/rtl/nce_apb_bridge.v",
  "build/eco1/src/rtl/nce_regs.v",
  "build/eco1/src/rtl/nce_cmd_in.v",
  "build/eco1/src/rtl/nce_desc_queue.v",
  "build/eco1/src/rtl/nce_die_ctx.v",
  "build/eco1/src/rtl/nce_sched.v",
  "build/eco1/src/rtl/nce_seq.v",
  "build/eco1/src/rtl/nce_cpl.v",
  "build/eco1/src/rtl/nce_top.v",
  "build/eco1/src/rtl/ihp/nce_sync.v",
  "build/eco1/src/rtl/ihp/nce_reset_sync.v",
  "build/eco1/src/rtl/ihp/nce_clock_gate.v",
  "build/eco1/src/rtl/ihp/nce_sram_2p_256x32.v",
  "build/eco1/src/rtl/ihp/nce_sram_2p_512x32.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 7.692,
   "target_ns": 7.692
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
   "build/eco1/src/model/nce_ref_model.sv",
   "build/eco1/src/tb/nce_tb_pkg.sv",
   "build/eco1/src/tb/nand_model.sv",
   "build/eco1/src/tb/phy_model.sv",
   "build/eco1/src/tb/ecc_models.sv",
   "build/eco1/src/tb/apb_master.sv",
   "build/eco1/src/tb/cmd_source.sv",
   "build/eco1/src/tb/nce_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +period_ns=7.692",
   "+test=urgent +period_ns=7.692",
   "+test=multiplane +period_ns=7.692",
   "+test=backpressure +period_ns=7.692",
   "+test=core_reset +period_ns=7.692",
   "+test=phy_reset +period_ns=7.692",
   "+test=apb_reset +period_ns=7.692",
   "+test=registers +period_ns=7.692",
   "+test=reject +period_ns=7.692",
   "+test=lun +seed=1 +period_ns=7.692",
   "+test=races +period_ns=7.692",
   "+test=random +seed=11 +period_ns=7.692"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/eco1/src/model/nce_ref_model.sv",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "grade/grade.mk",
  "sdc": [
   "constraints/nce_130mhz_func.sdc"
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
