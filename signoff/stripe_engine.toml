# ===========================================================================
# stripe_engine.toml  Sign-off configuration of the stripe engine
# ===========================================================================

include = ["signoff/stripe_engine.limits.toml", "signoff/stripe_engine.sources.toml",
           "signoff/stripe_engine.common.toml"]
design  = "designs/stripe_engine.json"

# The equivalence proof and the set-aside analysis of the mutant check stop
# after about a minute at the engine's size, so every time-out is ten times
# its default
patience = 10

# Layout stage that is judged; the ECO stage's parasitics run takes the
# filled layout ahead of it (-D layout=fill)
[vars]
layout = "final"

[files]
synth = "build/stripe_engine/synth.v"
def   = "build/stripe_engine/$layout.def"
gds   = "build/stripe_engine/$layout.gds"
