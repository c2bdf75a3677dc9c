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

# Hardened engine, by the abstract and slow-corner view of its own flow.
# Its RTL is never read here.
set design(block)       stripe_engine
set design(block_views) [file normalize [file join [file dirname [info script]] .. .. build $design(block) views]]
lappend tech(macro_lef) $design(block_views)/$design(block).lef
lappend tech(lib,slow)  $design(block_views)/$design(block)_slow.lib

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
set floorplan(margin_x)        4.80    ;# die to core, ten sites
set floorplan(margin_y)        3.78    ;# die to core, one row
set floorplan(halo)            10.0    ;# keep-out ring of every SRAM, no rows inside
set floorplan(macro_orients)   {R0 MX} ;# engines and upper banks R0, lower banks of a pair mirrored
set floorplan(spine)           150.0   ;# south channel for streams, FIFOs and grid requests
set floorplan(engine_gap)      20.0    ;# E0 to E1 and E2 to E3, plain channel of at most 40 um
set floorplan(section_gap)     20.0    ;# engine to bank section, two halos so no row sliver is left
set floorplan(rmw_channel)     100.0   ;# pair's pin channel: two 32-bit adders and 180 registers on 685 um
set floorplan(pair_gap)        20.0    ;# body to body between the pairs of a column, two halos
set floorplan(centre_density)  0.55    ;# arbiter and sequencer cells over the centre channel's area
set floorplan(centre_min)      150.0   ;# centre channel never narrower, for the request and response buses
set floorplan(pin_layers)      {Metal3 Metal5} ;# west and east edge pins, horizontal layers
set floorplan(clock_layer)     Metal4  ;# clock pins on the south edge, vertical layer
set floorplan(clock_pitch)     20.0    ;# core_clk and fabric_clk apart at the middle of the south edge
set floorplan(pin_band)        10.0    ;# edge pins keep this far from the spine's top and bottom

# Units of the bank section by instance name
set floorplan(bank_master)     RM_IHPSG13_2P_512x32_c2_bm_bist
set floorplan(arbiter)         u_grid_arbiter
set floorplan(sequencer)       u_grid_sequencer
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
set grid(tm1_width)         2.20       ;# TopMetal1 straps over the top's own rows
set grid(tm1_pitch)         36.48      ;# as in the engine, so both levels share one strap rhythm
set grid(tm1_offset)        9.12       ;# first strap a quarter pitch inside the west edge
set grid(tm2_width)         4.00       ;# TopMetal2 straps across the whole block, power only
set grid(tm2_pitch)         50.40      ;# about three crossings of each engine strap every 150 um
set grid(tm2_offset)        12.60      ;# first strap a quarter pitch above the south edge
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
set scan(no_chain_end)    *.stage[12]*  ;# any synchronizer stage, also a reset synchronizer's output

# ===========================================================================
# Write legs
# ===========================================================================
# Registers that launch into port A of the banks, by instance name
set margin(rmw_channels)  -0.90        ;# delay cells and regions, no placed wires yet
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
set margin(detail_place)  -0.43        ;# the same once legal
set place(density)        0.60         ;# local target, so the bank section's logic stays compact
set place(padding)        1            ;# one site either side of each cell for pin access
