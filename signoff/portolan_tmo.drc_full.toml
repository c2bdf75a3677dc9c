# ===========================================================================
# portolan_tmo.drc_full.toml  Every rule deck of the kit on the top
# ===========================================================================

include = ["signoff/portolan_tmo.limits.toml", "signoff/portolan_tmo.sources.toml",
           "signoff/portolan_tmo.common.toml"]
name    = "portolan_tmo-drc_full"
design  = "designs/portolan_tmo.json"

# The front-end and latch-up decks of the extra rules ran for over
# 1 h 45 min on the top's merged GDS (top-drc-4), so every time-out is
# twenty times its default
patience = 20

[vars]
engine_views = "build/stripe_engine/views"
layout       = "final"

[files]
synth = "build/portolan_tmo/synth.v"
def   = "build/portolan_tmo/$layout.def"
gds   = "build/portolan_tmo/$layout.gds"

# ===========================================================================
# Rule decks
# ===========================================================================
# The main decks and every deck of the extra rules, to their end
[decks]
extra_rules = true
