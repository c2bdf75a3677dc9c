# ---------------------------------------------------------------------------
# settings_no_halo.tcl
# Settings without the keep-out width
# ---------------------------------------------------------------------------

set floorplan(utilization)   0.53

set scan(chains) {
    core_clk {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
}
set scan(no_chain_end)       *.stage1*
