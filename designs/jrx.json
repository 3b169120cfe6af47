{
  "top": "jrx",
  "files": [
    "rtl/jrx_pkg.sv",
    "rtl/jrx_ram_256x32.sv",
    "rtl/jrx_ram_256x16.sv",
    "rtl/jrx_clock_gate.sv",
    "rtl/jrx_reset_retime.sv",
    "rtl/jrx_dec8b10b.sv",
    "rtl/jrx_comma_align.sv",
    "rtl/jrx_lane_decode.sv",
    "rtl/jrx_lane_slot.sv",
    "rtl/jrx_lane_sync.sv",
    "rtl/jrx_lane_ilas.sv",
    "rtl/jrx_lane_counter.sv",
    "rtl/jrx_lane_restore.sv",
    "rtl/jrx_descrambler.sv",
    "rtl/jrx_lane_rx.sv",
    "rtl/jrx_link_config_reg.sv",
    "rtl/jrx_link_regs.sv",
    "rtl/jrx_lane_regs.sv",
    "rtl/jrx_ring_node.sv",
    "rtl/jrx_lane_read.sv",
    "rtl/jrx_link.sv",
    "rtl/jrx_reset_sync.sv",
    "rtl/jrx_sysref.sv",
    "rtl/jrx_top_framing.sv",
    "rtl/jrx_top_regs.sv",
    "rtl/jrx_release.sv",
    "rtl/jrx_sync.sv",
    "rtl/jrx_sync_out.sv",
    "rtl/jrx_strip.sv",
    "rtl/jrx_strip_ring.sv",
    "rtl/jrx_cfg.sv",
    "rtl/jrx_mapper.sv",
    "rtl/jrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "jrx_tb",
    "files": [
      "tb/jrx_tb_pkg.sv",
      "tb/jrx_tb_tx.sv",
      "tb/jrx_ref_model.sv",
      "tb/jrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=skew_gap",
      "+test=partial_resync",
      "+test=error_markers",
      "+test=error_bursts",
      "+test=ilas_fail",
      "+test=layouts",
      "+test=resets",
      "+test=framing",
      "+test=lane_faults",
      "+test=link_control"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/jrx_ref_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "jrx_link"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/jrx/config.mk",
    "sdc": [
      "constraints/jrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_bits_per_cycle",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
