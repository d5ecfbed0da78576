{
  "top": "jute_rsp",
  "files": [
    "rtl/rsp_sram_512x32.sv",
    "rtl/rsp_sram_64x64.sv",
    "rtl/rsp_clock_gate.sv",
    "rtl/rsp_reset_sync.sv",
    "rtl/rsp_reset_sync_clocked.sv",
    "rtl/rsp_rx.sv",
    "rtl/rsp_frame_ctrl.sv",
    "rtl/rsp_clutter.sv",
    "rtl/rsp_bf_lane.sv",
    "rtl/rsp_beamformer.sv",
    "rtl/rsp_power.sv",
    "rtl/rsp_map.sv",
    "rtl/rsp_cfar.sv",
    "rtl/rsp_detlist.sv",
    "rtl/rsp_divider.sv",
    "rtl/rsp_tracker.sv",
    "rtl/rsp_records.sv",
    "rtl/rsp_axi_slave.sv",
    "rtl/rsp_regs.sv",
    "rtl/rsp_table_port.sv",
    "rtl/rsp_level_sync.sv",
    "rtl/jute_rsp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "aclk", "period_ns": 17.39, "target_ns": 17.39}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "jute_rsp_tb",
    "files": ["tb/jute_rsp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=beams16",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_bus",
      "+test=overrun",
      "+test=framing",
      "+test=tables",
      "+test=association",
      "+test=predictions",
      "+test=detections_dropped",
      "+test=reset_search"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jute_rsp_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
