# ---------------------------------------------------------------------------
# settings_unparsed.tcl
# Keep-out width that needs Tcl evaluation
# ---------------------------------------------------------------------------

set floorplan(utilization)   0.53
set floorplan(halo)          [expr {2 * $grid(pitch)}]

set scan(chains) {
    core_clk {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
}
set scan(no_chain_end)       *.stage1*
