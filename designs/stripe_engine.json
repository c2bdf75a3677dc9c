{
  "top": "stripe_engine",
  "files": [
    "rtl/portolan_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_512x64.sv",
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
    "rtl/stripe_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "portolan_tmo_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_2p_512x32.sv",
      "rtl/cdc_fifo.sv",
      "rtl/spine_slice.sv",
      "rtl/bank_rmw.sv",
      "rtl/grid_arbiter.sv",
      "rtl/grid_sequencer.sv",
      "rtl/config_decoder.sv",
      "rtl/portolan_tmo.sv",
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
    "instance": "dut.u_engine0",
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
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/stripe_engine/settings.tcl",
    "sdc": [
      "constraints/stripe_engine/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
