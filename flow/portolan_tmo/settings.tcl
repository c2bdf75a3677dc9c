# ---------------------------------------------------------------------------
# settings.tcl
# Top-level flow settings by stage
# ---------------------------------------------------------------------------
# Margins are the least worst setup slack (ns) that each stage accepts.

set design(top)    portolan_tmo
set design(clock)  core_clk
set design(period) 8.695

# Scan enable stays free in the flow, so that shift paths get timing and hold
# repair; sign-off holds it in each mode.  Test mode keeps its case: it is
# static in both modes, and free it would time the core reset tree from the
# port at the functional period.
set sdc(free_ports) {scan_en}

# Hardened engine, by the abstract and timing views of its own flow, or of
# the folder that FLOW_BLOCK_VIEWS names.  Its RTL is never read here.
set design(block)       stripe_engine
set design(block_views) [file normalize [file join [file dirname [info script]] .. .. build $design(block) views]]
if {[info exists ::env(FLOW_BLOCK_VIEWS)]} { set design(block_views) $::env(FLOW_BLOCK_VIEWS) }
lappend tech(macro_lef)   $design(block_views)/$design(block).lef
lappend tech(lib,slow)    $design(block_views)/$design(block)_slow.lib
lappend tech(lib,typical) $design(block_views)/$design(block)_typical.lib
lappend tech(lib,fast)    $design(block_views)/$design(block)_fast.lib

# Placed setup margin of each clock, 5% of its period
set clock_margin(core_clk)   -0.43
set clock_margin(fabric_clk) -0.38

# ===========================================================================
# Synthesis
# ===========================================================================
set margin(synth) -0.90                ;# netlist timing before sizing, buffering and placement

# ===========================================================================
# Floorplan
# ===========================================================================
set margin(floorplan)          -0.90   ;# register paths, no placed wires yet
set floorplan(utilization)     0.52    ;# standard cells and SRAMs over core, engines taken out of both
set floorplan(aspect)          4.5     ;# width over height, long axis east to west
set floorplan(core_rows)       418     ;# outline of the RTL freeze (7,144.32 x 1,587.60 um die), held against later area changes
set floorplan(margin_x)        4.80    ;# die to core, ten sites
set floorplan(margin_y)        3.78    ;# die to core, one row
set floorplan(halo)            10.0    ;# keep-out ring of every SRAM, no rows inside
set floorplan(macro_orients)   {R0 MX MY R180} ;# engines R0, banks by column below
set floorplan(east_orients)    {R0 MX}   ;# sum and count bank of an east pair, pins facing
set floorplan(west_orients)    {MY R180} ;# the same mirrored east to west, bit 31 at the west end
set floorplan(spine)           150.0   ;# south channel for streams, FIFOs and grid requests, at least
set floorplan(engine_gap)      20.0    ;# E0 to E1 and E2 to E3, plain channel of at most 40 um
set floorplan(section_gap)     20.0    ;# engine to bank section, two halos so no row sliver is left
set floorplan(rmw_channel)     140.0   ;# pair's pin channel: two adders, 180 registers and 500 tie cells at 40%
set floorplan(pair_gap)        20.0    ;# body to body between the pairs of a column, two halos
set floorplan(centre_min)      150.0   ;# centre channel at least, for the request and response buses
set floorplan(pin_layers)      {Metal3 Metal5} ;# west and east edge pins, horizontal layers
set floorplan(clock_layer)     Metal4  ;# clock pins on the south edge, vertical layer
set floorplan(clock_pitch)     20.0    ;# core_clk and fabric_clk apart at the middle of the south edge
set floorplan(pin_band)        10.0    ;# edge pins keep this far from the spine's top and bottom

# Units of the bank section by instance name
set floorplan(bank_master)     RM_IHPSG13_2P_512x32_c2_bm_bist
set floorplan(pairs)           {u_bank_rmw0 u_bank_rmw1 u_bank_rmw2 u_bank_rmw3}
set floorplan(sum_bank)        u_sum_bank
set floorplan(count_bank)      u_count_bank

# Edge pins by port name
set floorplan(west_pins) {
    rd*_axis_*
    core_rst_n fabric_rst_n scan_en test_mode scan_in* scan_out* status_cfg_errors*
}
set floorplan(east_pins)  {wr*_axis_*}
set floorplan(clock_pins) {core_clk fabric_clk}

# ===========================================================================
# Power grid
# ===========================================================================
set margin(pdn)             -0.90      ;# netlist unchanged by the grid
set grid(rail_width)        0.44       ;# the cells' own rail width
set grid(tm1_width)         2.20       ;# TopMetal1 straps over the top's own rows and the banks
set grid(tm1_pitch)         36.48      ;# as in the engine, so both levels share one strap rhythm
set grid(tm1_offset)        9.12       ;# first strap a quarter pitch inside the west edge
set grid(tm2_width)         8.00       ;# TopMetal2 straps, power only: 0.91% drop at 4 um when fed at their ends (top-full-6), and 32% of the layer for its 25% minimum density
set grid(tm2_pitch)         50.40      ;# 27 vias a net on each engine strap, for the 1.0% drop share
set grid(tm2_offset)        12.60      ;# first strap a quarter pitch above the south edge
set grid(thin_box)          {0 0 7144.32 196.56} ;# the spine under the engines, where the crossing traffic peaks
set grid(thin_keep)         3          ;# a strap's stacks on one rail of its net in three there
set grid(sram_cells)        RM_IHPSG13_2P_512x32_c2_bm_bist
set grid(sram_m5_width)     1.60       ;# Metal5 straps across the banks' Metal4 supply pins
set grid(sram_m5_pitch)     15.12      ;# at least two VDD! crossings in its 47 um pin band
set grid(sram_m5_offset)    3.78       ;# first strap one row inside the macro

# ===========================================================================
# Scan
# ===========================================================================
set margin(scan)          -0.90        ;# scan flops, no placed wires yet
set scan(enable_port)     scan_en
set scan(twins) {
    sg13g2_dfrbpq_* sg13g2_sdfrbpq_1
    sg13g2_dfrbp_*  sg13g2_sdfrbp_1
}

# Chains of the top's own registers, by clock, as pairs of scan input and
# output; chains 0 to 7 run through the engines
set scan(chains) {
    core_clk   {scan_in[8] scan_out[8] scan_in[9] scan_out[9]}
    fabric_clk {scan_in[10] scan_out[10] scan_in[11] scan_out[11]}
}
set margin(scan_stitch)   -0.43        ;# as after global placement
set scan(band)            30.24        ;# eight rows a band of the serpentine walk
set scan(no_chain_end)    *.stage[012]* ;# any synchronizer stage, also a reset synchronizer's output
set scan(end_edge)        west         ;# scan ports on the west edge
set scan(shape)           loop         ;# chains run out and back, both ends at that edge

# ===========================================================================
# Placement guides
# ===========================================================================
# Roots of the two reset trees, kept in the middle of the spine.  The
# fabric side's view of the core reset stays free: it also gates the read
# streams' tready at the west edge.
set floorplan(reset_registers) {u_core_reset_sync.* u_fabric_reset_sync.*}
set floorplan(reset_box)  60.0         ;# square at the middle of the south edge, inside the spine
set floorplan(return_box) 60.0         ;# square for one engine's 29 return registers, at the top of the spine

# Request registers and queues of the arbiter, in the band under the banks
set floorplan(queue_registers) {
    u_grid_arbiter.update_input* u_grid_arbiter.fetch_input* u_grid_arbiter.g_engine*
}

# Registers that launch into port A of the banks, by instance name
set margin(guides)        -0.90        ;# delay cells and regions, no placed wires yet
set hold(leg_registers) {
    u_grid_arbiter.u_bank_rmw*.seq_write_sum_q*
    u_grid_arbiter.u_bank_rmw*.seq_write_count_q*
    u_grid_arbiter.u_bank_rmw*.seq_write_address_q*
    u_grid_arbiter.u_bank_rmw*.seq_write_pending*
    u_grid_arbiter.u_bank_rmw*.write_sum_addend*
    u_grid_arbiter.u_bank_rmw*.write_count_addend*
    u_grid_arbiter.u_bank_rmw*.write_address*
}
set hold(port_a_pins)     {*/A_DIN* */A_ADDR* */A_WEN */A_MEN}
set hold(leg_margin)      0.10         ;# hold slack at the slow corner, ideal clocks and no wires
set hold(leg_cell)        sg13g2_dlygate4sd3_1
set hold(leg_rounds)      4            ;# most delay cells in series on one leg

# ===========================================================================
# Placement
# ===========================================================================
# The shared stage check holds every path to the looser core margin, and
# the top's own check then holds each clock to its own.
set margin(global_place)  -0.43        ;# core_clk's margin, fabric_clk held by clock_margin
set margin(release)       -0.43        ;# regions dropped, nothing moved
set margin(detail_place)  -0.43        ;# the same once legal
set place(density)        0.60         ;# local target, so the bank section's logic stays compact
set place(padding)        1            ;# one site either side of each cell for pin access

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
set cts(max_skew)             0.50     ;# registers on port paths within 500 ps of the mean, as with macros at sign-off
set cts(max_insertion)        3.10     ;# the top's share of the 5.1 ns insertion, the engine taking 2.0
set cts(hold_margin)          0.10     ;# the banks' hold at the fast corner needs it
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
set route(antenna_cell)       sg13g2_antennanp
set route(antenna_margin)     30       ;# percent below the ratio limits, so that detailed routing keeps them
set route(final_setup)        1        ;# setup repaired again after hold buffers and diodes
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
