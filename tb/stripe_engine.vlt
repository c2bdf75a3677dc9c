// ============================================================================
// stripe_engine.vlt  Simulator settings of the engine bench
// ============================================================================

`verilator_config

// Keep the slice interpolation a module of its own. Inlined into the bench's
// single engine, Verilator 5.046 drops the zero bit of $signed({1'b0, weight})
// in the interpolation's product, so a weight of 128 or more counts as
// negative and the base is wrong. Icarus Verilog and an unoptimized build
// give the specification's value, and the top's four engines do not show it.
no_inline -module "slice_interp"
