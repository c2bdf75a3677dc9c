# ===========================================================================
# portolan_tmo.eco_test.toml  Top after a metal-only ECO test change
# ===========================================================================

include = ["signoff/portolan_tmo.limits.toml", "signoff/portolan_tmo.sources.toml",
           "signoff/portolan_tmo.common.toml"]
name    = "portolan_tmo-eco_test"
design  = "designs/portolan_tmo.eco_test.json"

# The engines are read through the same views as in the release; the
# engine's own sign-off report (levels) is not judged by a test run.
# Folder of the ECO test run (make eco-test-top); -D eco=FOLDER judges
# another one.
[vars]
engine_views = "build/stripe_engine/views"
eco          = "build/metal_eco/portolan_tmo"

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
