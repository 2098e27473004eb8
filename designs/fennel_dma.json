{
  "top": "fennel_dma",
  "files": [
    "rtl/fennel_pkg.sv",
    "rtl/fennel_dma.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_sys", "period_ns": 6.6667, "target_ns": 6.6667}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "fennel_scu_tb",
    "files": ["rtl/fennel_scu.sv", "tb/fennel_scu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_dma",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/layout.mk", "sdc": ["flow/sdc/fennel_dma.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
