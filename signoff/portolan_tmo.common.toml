# ===========================================================================
# portolan_tmo.common.toml  Top modes, macros, crossings, scan and power
# ===========================================================================

# ===========================================================================
# Modes
# ===========================================================================
[[mode]]
name = "func"
sdc  = ["constraints/portolan_tmo/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/portolan_tmo/shift.sdc"]

# ===========================================================================
# Macros
# ===========================================================================
# Line buffers, inside each engine
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Grid banks
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Stripe engine, hardened once and placed four times.  Its own sign-off
# report is named so that a top run with its own --out still finds it.
[[macro]]
name   = "stripe_engine"
lef    = "$engine_views/stripe_engine.lef"
gds    = "$engine_views/stripe_engine.gds"
report = "build/signoff/stripe_engine/report.json"

[macro.lib]
slow    = "$engine_views/stripe_engine_slow.lib"
typical = "$engine_views/stripe_engine_typical.lib"
fast    = "$engine_views/stripe_engine_fast.lib"

# ===========================================================================
# Clock-domain crossings
# ===========================================================================
# FIFO pointers
[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress_fifo*.write_gray", "u_ingress_fifo*.read_gray",
          "u_egress_fifo*.write_gray",  "u_egress_fifo*.read_gray"]
reason = "Gray-coded FIFO pointers, each into a two-flop synchronizer in the other clock's domain"

# FIFO words
[[crossing]]
scheme = "qualified"
from   = ["u_ingress_fifo*.memory", "u_egress_fifo*.memory"]
reason = "a FIFO word is read only after the synchronized write pointer shows it written"

# Core logic reset seen by the fabric side
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.stage2"]
reason = "the core logic reset's release enters the fabric domain through u_core_reset_to_fabric"

# Hold of the core logic by the fabric side
[[crossing]]
scheme = "reset"
from   = ["core_hold_n"]
modes  = ["func"]
reason = "a fabric register that asserts the core logic reset, only into the clears of the core logic's reset synchronizer"

# Reset ports
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, only into the clears of synchronizers: core_rst_n into the first stage of the fabric side's request, fabric_rst_n into its own domain's reset synchronizer and the core logic's"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["shift"]
reason = "test_mode holds each reset synchronizer's output, the request's effect and the fabric flush inactive, so a reset port reaches only the synchronizers' own flops"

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
# The workload run, over the frames between its measurement marks
[power]
workload = "case=workload,seed=1"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
