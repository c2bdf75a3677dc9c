# ---------------------------------------------------------------------------
# settings.tcl
# Stripe engine flow settings by stage
# ---------------------------------------------------------------------------
# Margins are the least worst setup slack (ns) that each stage accepts.

set design(top)    stripe_engine
set design(clock)  core_clk
set design(period) 8.695

# Scan enable and test mode stay free in the flow, so that shift paths get
# timing and hold repair; sign-off holds them in each mode.
set sdc(free_ports) {scan_en test_mode}

# ===========================================================================
# Synthesis
# ===========================================================================
set margin(synth) -0.90                ;# netlist timing before sizing, buffering and placement

# ===========================================================================
# Floorplan
# ===========================================================================
set margin(floorplan)        -0.90     ;# register paths, no placed wires yet
set floorplan(utilization)   0.53      ;# standard cells and SRAMs over core, synthesized cells only
set floorplan(die_height)    1390.0    ;# 4.5:1 block with a 150 um spine and a 1.55 mm bank section
set floorplan(margin_x)      4.80      ;# die to core, ten sites
set floorplan(margin_y)      3.78      ;# die to core, one row
set floorplan(halo)          10.0      ;# keep-out ring of every SRAM, no rows inside
set floorplan(pin_channel)   60.0      ;# level-0 pair's shared pin channel, 40 um of rows for its registers
set floorplan(macro_gap)     20.0      ;# level-0 to level-1 body gap, two halos so no row is left
set floorplan(macro_west)    0.0       ;# SRAM column flush with the west core edge, so no thin rows
set floorplan(macro_orients) {R0 MX}   ;# pins south, or north for the mirrored level-0 SRAM
set floorplan(corridor)      28.8      ;# cell-free strip east of the SRAM column's ring, four gcells
set floorplan(pin_layer)     Metal2    ;# south-edge pins on the vertical layer
set floorplan(pin_keepout)   20.0      ;# no pin this close to a corner

# Signal pin groups from west to east: data flow first, then clock, reset
# and test in the order of the engine's port list
set floorplan(pin_groups) {
    pix_in_*
    cfg_*
    frame_*
    slice_*
    splat_*
    pix_out_*
    core_clk
    core_rst_n
    scan_en
    test_mode
    scan_in*
    scan_out*
    stripe_id*
}

# ===========================================================================
# Power grid
# ===========================================================================
set margin(pdn)           -0.90        ;# netlist unchanged by the grid
set grid(rail_width)      0.44         ;# the cells' own rail width
set grid(tm1_width)       2.20         ;# TopMetal1 straps, also the supply pins
set grid(tm1_pitch)       36.48        ;# 16 tracks, half the kit's reference pitch, for the 2.0% drop share
set grid(tm1_offset)      9.12         ;# first strap a quarter pitch inside the west edge
set grid(sram_cells)      RM_IHPSG13_1P_512x64_c2_bm_bist
set grid(sram_m5_width)   1.60         ;# Metal5 straps across the SRAMs' Metal4 supply pins
set grid(sram_m5_pitch)   15.12        ;# at least two VDD! crossings in its 38.8 um pin band
set grid(sram_m5_offset)  3.78         ;# first strap one row inside the macro

# ===========================================================================
# Scan
# ===========================================================================
set margin(scan)          -0.90        ;# scan flops, no placed wires yet
set scan(enable_port)     scan_en
set scan(twins) {
    sg13g2_dfrbpq_* sg13g2_sdfrbpq_1
    sg13g2_dfrbp_*  sg13g2_sdfrbp_1
}

# Chains by clock, as pairs of scan input and output
set scan(chains) {
    core_clk {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
}
set margin(scan_stitch)   -0.43        ;# as after global placement
set scan(band)            30.24        ;# eight rows a band of the chain walk
set scan(end_edge)        south        ;# edge of the scan pins
set scan(shape)           loop         ;# out and back, so both chain ends lie by the pins
set scan(no_chain_end)    *.stage1*    ;# first stage of a sync_2ff

# ===========================================================================
# Placement
# ===========================================================================
set margin(global_place)  -0.43        ;# 5% of the period, after timing-driven placement and repair
set margin(detail_place)  -0.43        ;# the same once legal
set place(density)        0.60         ;# local target above the 53% outline, so logic stays compact
set place(padding)        1            ;# one site either side of each cell for pin access
set place(port_buffers)   stitch       ;# with the chains, so the placed views drive the top

# ===========================================================================
# Spare cells
# ===========================================================================
# Clusters on a square grid, so that every cell has one within a pitch
# (Manhattan).  Their size and pitch are derived in the specification.
set margin(spares)        -0.43        ;# as after global placement
set spares(pitch)         151.2        ;# forty rows
set spares(reach)         151.2        ;# farthest spare that a metal-only ECO may take
set spares(clearance)     15.0         ;# cluster centre from a macro's halo or a kept-out box
set spares(kinds) {
    inv    {sg13g2_inv_1    2}
    buf    {sg13g2_buf_1    2}
    nand2  {sg13g2_nand2_1  2}
    nor2   {sg13g2_nor2_1   2}
    a21oi  {sg13g2_a21oi_1  1}
    o21ai  {sg13g2_o21ai_1  1}
    xor2   {sg13g2_xor2_1   1}
    mux2   {sg13g2_mux2_1   1}
    sdff   {sg13g2_sdfrbp_1 2}
}
set spares(tie_low)       sg13g2_tielo
set spares(tie_high)      sg13g2_tiehi
set spares(tie_fanout)    8            ;# the kit's Liberty fanout limit
set spares(high_pins)     {RESET_B}
set spares(clock)         core_clk
set spares(clock_pin)     CLK
set spares(keepout)       {}           ;# boxes in um, x0 y0 x1 y1

# ===========================================================================
# Clock tree
# ===========================================================================
set margin(cts)               0.00     ;# met with propagated clocks, before any wire is routed
set margin(hold,cts)          0.00     ;# every hold check met at the fast corner
set cts(root_buffer)          sg13g2_buf_16
set cts(leaf_fanout)          8        ;# the kit's Liberty fanout limit, clock nets too
set cts(max_skew)             0.30     ;# registers on port paths within 300 ps of the mean at sign-off
set cts(max_insertion)        2.00     ;# the engine's share of the 5.1 ns insertion, slow corner
set cts(hold_margin)          0.10     ;# the SRAMs' hold at the fast corner needs it
set cts(max_hold_share)       0.10     ;# hold cells over all standard-cell area

# ===========================================================================
# Routing
# ===========================================================================
set margin(global_route)      -0.10    ;# estimate from routes reads worse than extraction
set margin(hold,global_route) 0.00
set margin(detail_route)      0.00     ;# extracted, slow corner
set margin(hold,detail_route) 0.00     ;# extracted, fast corner
set route(adjustment) {
    Metal1 0.80
    Metal2 0.65
    Metal3 0.35
    Metal4 0.15
    Metal5 0.15
}
set route(drv_margin)         25       ;# percent of slew and load limits in hand: sign-off scales RC by 1.12 and detailed routes run longer
set route(antenna_cell)       sg13g2_antennanp
set route(antenna_margin)     30       ;# percent below the ratio limits, so that detailed routing keeps them
set route(threads)            4

# ===========================================================================
# Fill and ECO
# ===========================================================================
set margin(fill)              0.00
set margin(hold,fill)         0.00
set margin(eco)               0.00     ;# the flow's extraction of the final layout
set margin(hold,eco)          0.00
set eco(setup_margin)         0.03     ;# aimed for where sign-off's parasitics show a setup miss
set eco(hold_margin)          0.03     ;# the same for hold
set eco(drv_margin)           10       ;# percent of slew and load limits in hand where a limit is missed
set eco(rounds)               3        ;# repair rounds before routing, each re-timing the changed nets
set eco(antenna_rounds)       3        ;# diode repair and routing again after rerouted nets
