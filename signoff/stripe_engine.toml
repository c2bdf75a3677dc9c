# ===========================================================================
# stripe_engine.toml  Sign-off configuration of the stripe engine
# ===========================================================================

include = ["signoff/stripe_engine.limits.toml", "signoff/stripe_engine.sources.toml"]
design  = "designs/stripe_engine.json"

[files]
synth = "build/stripe_engine/synth.v"
def   = "build/stripe_engine/final.def"
gds   = "build/stripe_engine/final.gds"

# ===========================================================================
# Modes
# ===========================================================================
[[mode]]
name = "func"
sdc  = ["constraints/stripe_engine/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stripe_engine/shift.sdc"]

# ===========================================================================
# Port budgets
# ===========================================================================
# Every engine output leaves a flop and every input reaches a flop through
# at most one gate, and the top registers the other end. Inside the engine
# such a path takes about 2.0 ns at the slow corner:
#
#   clock to output                  0.5 ns
#   one gate                         0.3 ns
#   buffers and wire to the edge     0.9 ns
#   setup and uncertainty            0.3 ns
#
# The engine keeps 40% of the period (3.478 ns of 8.695 ns), which covers
# that path with 1.5 ns to spare, and the outside gets 60% (5.217 ns) for
# the spine's wires and register slices at the top.
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]

# The same split in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]

# Drivers and loads of the top's spine
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ===========================================================================
# Macros
# ===========================================================================
# Line buffers, two on level 0 and one on level 1
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Grid banks, in the top's RTL around the engine that the bench runs
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ===========================================================================
# Structure
# ===========================================================================
[[allow]]
what   = "unread_input"
names  = ["stripe_id", "pix_in_last"]
reason = "the stripe number is tied at the top and not needed inside, and line ends come from the configured width, so both inputs exist only for the interface"

# ===========================================================================
# Scan
# ===========================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement, while the engine's RTL ties its scan outputs low"

# ===========================================================================
# Power
# ===========================================================================
# The top's workload run, which exercises u_engine0 in place
[power]
workload = "case=workload,seed=1"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# ===========================================================================
# Engine bench
# ===========================================================================
# The top's decoder passes exactly one frame of pixels to each engine, so the
# engine's own guards against a beat beyond its frame never act there. This
# bench drives the engine alone with every frame's first pixel presented
# before its release.
[[extra_bench]]
top      = "stripe_engine_tb"
files    = ["tb/portolan_tb_pkg.sv", "tb/stripe_engine_tb.sv"]
plusargs = ["+case=engine_intake +seed=1"]
