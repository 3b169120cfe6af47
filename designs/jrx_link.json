{
  "top": "jrx_link",
  "files": [
    "rtl/jrx_pkg.sv",
    "rtl/jrx_ram_256x32.sv",
    "rtl/jrx_ram_256x16.sv",
    "rtl/jrx_clock_gate.sv",
    "rtl/jrx_reset_retime.sv",
    "rtl/jrx_link.sv"
  ],
  "inc": [],
  "clocks": [{"port": "link_clk", "period_ns": 7.272, "target_ns": 7.272}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "jrx_tb",
    "files": ["rtl/jrx_reset_sync.sv", "rtl/jrx.sv", "tb/jrx_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_link0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/jrx_ref_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/jrx_link/config.mk", "sdc": ["constraints/jrx_link_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
