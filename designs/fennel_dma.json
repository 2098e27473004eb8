{
  "top": "fennel_dma",
  "files": [
    "rtl/fennel_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/stage_sram.sv",
    "rtl/dma_split.sv",
    "rtl/dma_port.sv",
    "rtl/dma_pick.sv",
    "rtl/dma_order.sv",
    "rtl/dma_stage.sv",
    "rtl/dma_merge.sv",
    "rtl/dma_master.sv",
    "rtl/fennel_dma.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sys",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fennel_tb",
    "files": [
      "rtl/clamp_and.sv",
      "rtl/clamp_or.sv",
      "rtl/clock_gate.sv",
      "rtl/clock_mux.sv",
      "rtl/reset_sync.sv",
      "rtl/sync_bit.sv",
      "rtl/tag_sram.sv",
      "rtl/scu_tag.sv",
      "rtl/scu_event.sv",
      "rtl/scu_snoop.sv",
      "rtl/scu_link.sv",
      "rtl/scu_regs.sv",
      "rtl/scu_power.sv",
      "rtl/fennel_scu.sv",
      "model/fennel_ref.sv",
      "tb/fennel_tb_pkg.sv",
      "tb/core_model.sv",
      "tb/dma_master_model.sv",
      "tb/memory_model.sv",
      "tb/fennel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_dma",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=12",
      "+test=ordering",
      "+test=data",
      "+test=standby,ahead +seed=25",
      "+test=model,polling"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fennel_ref.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "flow/sdc/fennel_dma.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
