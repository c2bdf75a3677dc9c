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

# ===========================================================================
# Rule decks
# ===========================================================================
# The kit's main decks run in full.  Its extra rules are left out, as a
# release run leaves them out for a design of over 10,000 cells: in run
# top-drc-4 the front-end deck of the extra rules (NW to CntB) and the
# latch-up deck (LU.c, LU.c1) had not ended after 1 h 45 min on the top's
# merged GDS, while the other four extra decks ended with no marker.  The
# engine's own run keeps every extra rule, and the top's full-DRC
# configuration (portolan_tmo.drc_full.toml) runs them once a release.
[decks]
extra_rules = false
