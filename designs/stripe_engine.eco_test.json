{
  "top": "stripe_engine",
  "files": [
    "build/metal_eco/stripe_engine/rtl/portolan_pkg.sv",
    "build/metal_eco/stripe_engine/rtl/clock_gate.sv",
    "build/metal_eco/stripe_engine/rtl/sram_1p_512x64.sv",
    "build/metal_eco/stripe_engine/rtl/input_stage.sv",
    "build/metal_eco/stripe_engine/rtl/log_convert.sv",
    "build/metal_eco/stripe_engine/rtl/line_buffer_l0.sv",
    "build/metal_eco/stripe_engine/rtl/gauss_l0.sv",
    "build/metal_eco/stripe_engine/rtl/line_buffer_l1.sv",
    "build/metal_eco/stripe_engine/rtl/expand_l1.sv",
    "build/metal_eco/stripe_engine/rtl/splat_accum.sv",
    "build/metal_eco/stripe_engine/rtl/slice_cache.sv",
    "build/metal_eco/stripe_engine/rtl/slice_interp.sv",
    "build/metal_eco/stripe_engine/rtl/tone_blend.sv",
    "build/metal_eco/stripe_engine/rtl/output_stage.sv",
    "build/metal_eco/stripe_engine/rtl/stripe_engine.sv"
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
    "top": "stripe_engine_tb",
    "files": [
      "tb/stripe_engine.vlt",
      "tb/portolan_tb_pkg.sv",
      "tb/stripe_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=engine_workload +seed=1 +stall_pct=0",
      "+case=engine_flat +seed=2",
      "+case=engine_hdr +seed=3 +grid_pct=10",
      "+case=engine_sizes +seed=4 +gap_pct=10 +grid_pct=10",
      "+case=engine_reset +seed=5 +gap_pct=10 +grid_pct=10",
      "+case=engine_config +seed=6 +gap_pct=10",
      "+case=engine_hdr +seed=7 +stall_pct=70 +gap_pct=50 +grid_pct=70",
      "+case=engine_reset +seed=8 +stall_pct=50 +gap_pct=30 +grid_pct=50",
      "+case=engine_sizes +seed=9 +stall_pct=0",
      "+case=engine_hdr +seed=10 +stall_pct=0 +grid_pct=98"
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
