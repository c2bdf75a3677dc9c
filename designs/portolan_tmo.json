{
  "top": "portolan_tmo",
  "files": [
    "rtl/portolan_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_request.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/input_stage.sv",
    "rtl/log_convert.sv",
    "rtl/line_buffer_l0.sv",
    "rtl/gauss_l0.sv",
    "rtl/line_buffer_l1.sv",
    "rtl/expand_l1.sv",
    "rtl/splat_accum.sv",
    "rtl/slice_cache.sv",
    "rtl/slice_interp.sv",
    "rtl/tone_blend.sv",
    "rtl/output_stage.sv",
    "rtl/stripe_engine.sv",
    "rtl/cdc_fifo.sv",
    "rtl/spine_slice.sv",
    "rtl/bank_rmw.sv",
    "rtl/grid_arbiter.sv",
    "rtl/grid_sequencer.sv",
    "rtl/config_decoder.sv",
    "rtl/portolan_tmo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "fabric_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "portolan_tmo_tb",
    "files": [
      "tb/portolan_tb_pkg.sv",
      "tb/axis_monitor.sv",
      "tb/reset_checker.sv",
      "tb/axis_source.sv",
      "tb/axis_sink.sv",
      "tb/portolan_tmo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +seed=1",
      "+case=flat +seed=2",
      "+case=hdr +seed=3",
      "+case=same_cell +seed=4",
      "+case=reset_core +seed=5",
      "+case=reset_fabric +seed=6",
      "+case=frame_skew +seed=7",
      "+case=packet_cut +seed=8",
      "+case=scale_change +seed=9 +end_hold=2500",
      "+case=bad_packets +seed=10",
      "+case=packet_cut +seed=11 +gap_pct=60 +stall_pct=60",
      "+case=hdr +seed=12 +gap_pct=70 +stall_pct=70"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/portolan_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "stripe_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/portolan_tmo/settings.tcl",
    "sdc": [
      "constraints/portolan_tmo/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
