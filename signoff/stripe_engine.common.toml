# ===========================================================================
# stripe_engine.common.toml  Engine modes, budgets, macros, scan and power
# ===========================================================================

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
# The engine bench's workload run, two full-width frames without stalls,
# from the first output pixel of frame 0 to that of frame 1
[power]
workload = "case=engine_workload,seed=1,stall_pct=0"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
