{
  "top": "fennel_scu",
  "files": [
    "rtl/fennel_pkg.sv",
    "rtl/clamp_and.sv",
    "rtl/clamp_or.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/tag_sram.sv",
    "rtl/stage_sram.sv",
    "rtl/dma_split.sv",
    "rtl/dma_port.sv",
    "rtl/dma_pick.sv",
    "rtl/dma_order.sv",
    "rtl/dma_stage.sv",
    "rtl/dma_merge.sv",
    "rtl/dma_master.sv",
    "rtl/fennel_dma.sv",
    "rtl/scu_tag.sv",
    "rtl/scu_event.sv",
    "rtl/scu_snoop.sv",
    "rtl/scu_link.sv",
    "rtl/scu_regs.sv",
    "rtl/scu_power.sv",
    "rtl/fennel_scu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sys",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_sys_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fennel_tb",
    "files": [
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
    "plusargs": [
      "+test=workload,latency",
      "+test=early_answers +seed=19",
      "+test=early_answers +seed=36",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=12",
      "+test=ordering",
      "+test=data",
      "+test=flow",
      "+test=reset,registers",
      "+test=standby,ahead +seed=25",
      "+test=model,polling"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fennel_ref.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "fennel_dma"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "flow/sdc/fennel_scu.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
