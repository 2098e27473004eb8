{
  "top": "fennel_scu",
  "files": [
    "rtl/fennel_pkg.sv",
    "rtl/fennel_dma.sv",
    "rtl/fennel_scu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_sys", "period_ns": 6.6667, "target_ns": 6.6667},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_sys_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fennel_scu_tb",
    "files": ["tb/fennel_scu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "fennel_dma"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/layout.mk", "sdc": ["flow/sdc/fennel_scu.sdc"]},
  "goal": {"figure": "throughput_margin", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
