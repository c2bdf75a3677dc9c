# ---------------------------------------------------------------------------
# flow.sdc
# Layout-only additions to the functional constraints
# ---------------------------------------------------------------------------
# The layout stages read this file; synthesis and sign-off read the
# functional and shift constraints alone.

source $::env(FLOW_FUNC_SDC)

# Scan enable is left free in layout, so that it gets a buffer tree and the
# shift paths get hold repair.  Its input delay counts from core_clk, so its
# paths into fabric_clk registers would be timed across the asynchronous
# clocks; they exist only in shift mode, where both clocks run at 40 ns.
set_false_path -from [get_ports scan_en] -to [get_clocks fabric_clk]
