{
  "top": "banburyn",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/stagger_segment.sv",
    "rtl/shift_stagger.sv",
    "rtl/clock_ctrl.sv",
    "rtl/spi_slave.sv",
    "rtl/ctrl_regs.sv",
    "rtl/mbist.sv",
    "rtl/link_rx.sv",
    "rtl/link_fifo.sv",
    "rtl/line_writer.sv",
    "rtl/line_bank.sv",
    "rtl/bank_xbar.sv",
    "rtl/scan_sequencer.sv",
    "rtl/engine_position.sv",
    "rtl/engine_prefetch.sv",
    "rtl/pixel_select.sv",
    "rtl/beam_engine.sv",
    "rtl/video_out.sv",
    "rtl/scan_out_port.sv",
    "rtl/mark_timer.sv",
    "rtl/rls_multiplier.sv",
    "rtl/rls_reciprocal.sv",
    "rtl/rls_update.sv",
    "rtl/rls_estimator.sv",
    "rtl/banburyn_core.sv",
    "rtl/banburyn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.33,
      "target_ns": 8.33
    },
    {
      "port": "img_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "test_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "banburyn_tb",
    "files": [
      "tb/image_source.sv",
      "tb/video_monitor.sv",
      "tb/banburyn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=bd",
      "+test=estimator",
      "+test=mbist",
      "+test=spi",
      "+test=start",
      "+test=video",
      "+test=underrun",
      "+test=dip",
      "+test=mbist_abort",
      "+test=scan_enable"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/banburyn_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
