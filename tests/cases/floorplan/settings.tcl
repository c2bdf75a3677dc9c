# ---------------------------------------------------------------------------
# settings.tcl
# Engine settings of the floorplan check's test case
# ---------------------------------------------------------------------------

set floorplan(utilization)   0.53
set floorplan(halo)          10.0

set scan(chains) {
    core_clk {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
}
set scan(no_chain_end)       *.stage1*
