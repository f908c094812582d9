{
 "top": "nce_top",
 "files": [
  "rtl/nce_cmd_fifo.v",
  "rtl/nce_rsp_fifo.v",
  "rtl/nce_phy_if.v",
  "rtl/nce_rd_stage.v",
  "rtl/nce_pg_stage.v",
  "rtl/nce_apb_bridge.v",
  "rtl/nce_regs.v",
  "rtl/nce_cmd_in.v",
  "rtl/nce_desc_queue.v",
  "rtl/nce_die_ctx.v",
  "rtl/nce_sched.v",
  "rtl/nce_seq.v",
  "rtl/nce_cpl.v",
  "rtl/nce_top.v",
  "rtl/sky130/nce_sync.v",
  "rtl/sky130/nce_reset_sync.v",
  "rtl/sky130/nce_clock_gate.v",
  "rtl/sky130/nce_sram_2p_256x32.v",
  "rtl/sky130/nce_sram_2p_512x32.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 11.428,
   "target_ns": 11.428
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
   "model/nce_ref_model.sv",
   "tb/nce_tb_pkg.sv",
   "tb/nand_model.sv",
   "tb/phy_model.sv",
   "tb/ecc_models.sv",
   "tb/apb_master.sv",
   "tb/cmd_source.sv",
   "tb/nce_tb.sv"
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
 "model": "model/nce_ref_model.sv",
 "macros": [
  "sky130_sram_1kbyte_1rw1r_32x256_8",
  "sky130_sram_2kbyte_1rw1r_32x512_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "tools/tools.mk",
  "sdc": [
   "constraints/nce_sky130_func.sdc"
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