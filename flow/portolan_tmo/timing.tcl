# ---------------------------------------------------------------------------
# timing.tcl
# Placed timing of the top's critical hops
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scripts common.tcl]
open_stage
estimate_parasitics -placement

# Worst slack of the paths that the options select; a hop without a timed
# path stops the report
proc worst {delay args} {
    set paths [find_timing_paths {*}$args -path_delay $delay -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        puts "Error: no timed path for $args"
        exit 1
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

set reports $out_dir/reports
set summary [open $reports/timing.summary.rpt w]
puts $summary [format "%-32s %s" stage timing]

# ===========================================================================
# Read-modify-write
# ===========================================================================
# B_DOUT through the adder and the write multiplexer to A_DIN, per pair
set bank_reads  [get_pins *u_macro/B_DOUT*]
set bank_writes [get_pins *u_macro/A_DIN*]
report_checks -through $bank_reads -to $bank_writes -path_delay max -group_path_count 8 \
    -fields {fanout cap slew} -format full_clock_expanded > $reports/timing.rmw.rpt
report_checks -to $bank_writes -path_delay min -group_path_count 8 -fields {fanout cap slew} \
    >> $reports/timing.rmw.rpt
foreach pair $floorplan(pairs) {
    set reads  [get_pins "*$pair.*/B_DOUT*"]
    set writes [get_pins "*$pair.*/A_DIN*"]
    puts $summary [format "%-32s %s" ${pair}_rmw_setup_ns [worst max -through $reads -to $writes]]
    puts $summary [format "%-32s %s" ${pair}_a_din_hold_ns [worst min -to $writes]]
}

# Hold delay belongs on the write legs, never on A_DIN: a delay cell that
# drives A_DIN stops the stage.  Buffers there are counted.
set buffered 0
set delayed  {}
foreach pin $bank_writes {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set master [get_property [$driver instance] ref_name]
        if {[lsearch -exact $tech(hold_cells) $master] >= 0} { lappend delayed [get_full_name $pin] }
        if {[string match sg13g2_buf_* $master]} { incr buffered }
    }
}
puts $summary [format "%-32s %d" a_din_buffered_pins $buffered]
puts $summary [format "%-32s %d" a_din_delay_cells [llength $delayed]]

# ===========================================================================
# Engine hops
# ===========================================================================
# Requests from each engine's output registers to the bank section, and
# responses and credits from the spine return registers to the engine
foreach index {0 1 2 3} {
    set engine u_engine$index
    set requests  [get_pins "$engine/splat_valid $engine/splat_cell* $engine/splat_sum* $engine/splat_count*
                             $engine/slice_valid $engine/slice_cell*"]
    set responses [get_pins "$engine/slice_resp_* $engine/slice_credit $engine/splat_credit"]
    puts $summary [format "%-32s %s" ${engine}_request_setup_ns  [worst max -through $requests]]
    puts $summary [format "%-32s %s" ${engine}_response_setup_ns [worst max -through $responses]]
    report_checks -through $requests -path_delay max -group_path_count 2 -fields {fanout cap slew} \
        >> $reports/timing.requests.rpt
}

# ===========================================================================
# Clocks
# ===========================================================================
foreach clock [lsort [array names clock_margin]] {
    puts $summary [format "%-32s %s" ${clock}_setup_ns [worst max -path_group $clock]]
    puts $summary [format "%-32s %s" ${clock}_hold_ns  [worst min -path_group $clock]]
    report_checks -path_group $clock -path_delay max -group_path_count 20 -fields {fanout cap slew} \
        > $reports/timing.$clock.rpt
}
puts $summary [format "%-32s %.1f" cell_area_um2 [cell_area]]
close $summary

fail_on [llength $delayed] "delay cells on A_DIN: [join $delayed]"
