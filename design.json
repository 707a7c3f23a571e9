{
  "top": "ditso_rgbir",
  "files": [
    "rtl/ditso_apb_regs.sv",
    "rtl/ditso_bist_port.sv",
    "rtl/ditso_clock_gate.sv",
    "rtl/ditso_core_config.sv",
    "rtl/ditso_core_status.sv",
    "rtl/ditso_corrector.sv",
    "rtl/ditso_datapath.sv",
    "rtl/ditso_delay_line.sv",
    "rtl/ditso_divider.sv",
    "rtl/ditso_frame_control.sv",
    "rtl/ditso_input_stage.sv",
    "rtl/ditso_interpolator.sv",
    "rtl/ditso_ir_estimator.sv",
    "rtl/ditso_linebuf.sv",
    "rtl/ditso_linebuf_ram.sv",
    "rtl/ditso_linebuf_sequencer.sv",
    "rtl/ditso_output_stage.sv",
    "rtl/ditso_regression.sv",
    "rtl/ditso_reset_sync.sv",
    "rtl/ditso_rgbir.sv",
    "rtl/ditso_sampled_reset_sync.sv",
    "rtl/ditso_sliding_sum.sv",
    "rtl/ditso_slope.sv",
    "rtl/ditso_sync.sv",
    "rtl/ditso_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.734,
      "target_ns": 6.734
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ditso_rgbir_tb",
    "files": [
      "tb/ditso_rgbir_monitor.sv",
      "tb/ditso_rgbir_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=clamp_bypass",
      "+test=saturate,steep_slope",
      "+test=apb",
      "+test=bist",
      "+test=errors,error_crossing",
      "+test=core_reset,core_reset_pulse",
      "+test=apb_reset,apb_reset_pending,apb_reset_access,apb_reset_first_load",
      "+test=cfg_first_load,config_first_frame,first_load_bound",
      "+test=error_fill",
      "+test=held_keep_after_core,held_keep_before_core,held_reset_overlap,held_keep_short_overlap,held_commit_apb_reset,presetn_sample +sample_trials=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ditso_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/ditso_rgbir.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}