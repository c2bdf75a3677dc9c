# ---------------------------------------------------------------------------
# top_settings_utilization.tcl
# Top utilization target that differs from the specification
# ---------------------------------------------------------------------------

set floorplan(utilization)   0.55
set floorplan(halo)          10.0
set floorplan(pairs)         {u_bank_rmw0 u_bank_rmw2}
set floorplan(sum_bank)      u_sum_bank
set floorplan(count_bank)    u_count_bank

set scan(chains) {
    core_clk   {scan_in[8] scan_out[8] scan_in[9] scan_out[9]}
    fabric_clk {scan_in[10] scan_out[10] scan_in[11] scan_out[11]}
}
set scan(no_chain_end)       *.stage[12]*
