# ---------------------------------------------------------------------------
# settings_utilization.tcl
# Utilization target that differs from the specification
# ---------------------------------------------------------------------------

set floorplan(utilization)   0.60
set floorplan(halo)          10.0

set scan(chains) {
    core_clk {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
}
set scan(no_chain_end)       *.stage1*
