{
  "top": "seamark_dhc",
  "files": [
    "build/compact/src/rtl/dhc_sync.sv",
    "build/compact/src/rtl/dhc_reset_sync.sv",
    "build/compact/src/rtl/dhc_clock_gate.sv",
    "build/compact/src/rtl/dhc_bit_count.sv",
    "build/compact/src/rtl/dhc_sram_512x32.sv",
    "build/compact/src/rtl/dhc_reg_if.sv",
    "build/compact/src/rtl/dhc_reg_file.sv",
    "build/compact/src/rtl/dhc_input_stage.sv",
    "build/compact/src/rtl/dhc_diff_unit.sv",
    "build/compact/src/rtl/dhc_out_stream.sv",
    "build/compact/src/rtl/dhc_coalescer.sv",
    "build/compact/src/rtl/dhc_bank_scheduler.sv",
    "build/compact/src/rtl/dhc_vote_transport.sv",
    "build/compact/src/rtl/dhc_hist_bank.sv",
    "build/compact/src/rtl/dhc_pass_buffer.sv",
    "build/compact/src/rtl/dhc_threshold_search.sv",
    "build/compact/src/rtl/dhc_threshold_pass.sv",
    "build/compact/src/rtl/dhc_histogram.sv",
    "build/compact/src/rtl/dhc_threshold_table.sv",
    "build/compact/src/rtl/dhc_classifier.sv",
    "build/compact/src/rtl/seamark_dhc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "reg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "seamark_dhc_tb",
    "files": [
      "build/compact/src/tb/dhc_reference.sv",
      "build/compact/src/tb/seamark_dhc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/compact/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stream,pass_spread",
      "+test=reset_core,scan_assertions",
      "+test=hub_latency,output_stall",
      "+test=reg_reset,floor_resets",
      "+test=tile_drain,pass_flat",
      "+test=thresholds,floor_segments,floor_extremes,floor_nonrising",
      "+test=table_swap",
      "+test=conflicts,reset_ack",
      "+test=late_return,floor_cases,workload_floor +cases=build/compact/src/tests/cases",
      "+test=enable_restart,floor_lock",
      "+test=config,floor_registers,revision"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/compact/src/model/dhc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "eco/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
