# ===========================================================================
# portolan_tmo.toml  Sign-off configuration of the Portolan-TMO top
# ===========================================================================

include = ["signoff/portolan_tmo.limits.toml", "signoff/portolan_tmo.sources.toml",
           "signoff/portolan_tmo.common.toml"]
design  = "designs/portolan_tmo.json"

# Views of the placed engine; -D engine_views=FOLDER points at another build.
# The layout stage is the one judged; the ECO stage's parasitics run takes
# the filled layout ahead of it (-D layout=fill).
[vars]
engine_views = "build/stripe_engine/views"
layout       = "final"

[files]
synth = "build/portolan_tmo/synth.v"
def   = "build/portolan_tmo/$layout.def"
gds   = "build/portolan_tmo/$layout.gds"
