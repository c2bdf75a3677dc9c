# ===========================================================================
# stripe_engine.eco_test.toml  Engine after a metal-only ECO test change
# ===========================================================================

include = ["signoff/stripe_engine.limits.toml", "signoff/stripe_engine.sources.toml",
           "signoff/stripe_engine.common.toml"]
name    = "stripe_engine-eco_test"
design  = "designs/stripe_engine.eco_test.json"

# As in the engine's own configuration: the equivalence proof needs ten
# times its default time at the engine's size
patience = 10

# Folder of the ECO test run (make eco-test-engine); -D eco=FOLDER judges
# another one
[vars]
eco = "build/metal_eco/stripe_engine"

# The changed RTL's synthesis, which equiv compares with the final netlist
[files]
synth = "$eco/synth.v"
def   = "$eco/final.def"
gds   = "$eco/final.gds"

# Wires and vias alone may change: same cells in the same places, fill too
[frozen]
start  = "$eco/start.def"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only ECO rewires spare cells of the signed layout and changes nothing below the first metal"
