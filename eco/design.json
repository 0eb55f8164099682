{
  "top": "seamark_dhc",
  "files": [
    "rtl/dhc_sync.sv",
    "rtl/dhc_reset_sync.sv",
    "rtl/dhc_clock_gate.sv",
    "rtl/dhc_bit_count.sv",
    "rtl/dhc_sram_512x32.sv",
    "rtl/dhc_reg_if.sv",
    "rtl/dhc_reg_file.sv",
    "rtl/dhc_input_stage.sv",
    "rtl/dhc_diff_unit.sv",
    "rtl/dhc_out_stream.sv",
    "rtl/dhc_coalescer.sv",
    "rtl/dhc_bank_scheduler.sv",
    "rtl/dhc_vote_transport.sv",
    "rtl/dhc_hist_bank.sv",
    "rtl/dhc_pass_buffer.sv",
    "rtl/dhc_threshold_search.sv",
    "rtl/dhc_threshold_pass.sv",
    "rtl/dhc_histogram.sv",
    "rtl/dhc_threshold_table.sv",
    "rtl/dhc_classifier.sv",
    "rtl/seamark_dhc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "reg_clk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "seamark_dhc_tb",
    "files": ["tb/dhc_reference.sv", "tb/seamark_dhc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=reset_core",
      "+test=hub_latency",
      "+test=reg_reset",
      "+test=tile_drain",
      "+test=thresholds",
      "+test=table_swap",
      "+test=conflicts",
      "+test=late_return",
      "+test=enable_restart",
      "+test=config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dhc_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["eco/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
