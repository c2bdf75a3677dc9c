# ---------------------------------------------------------------------------
# timing.tcl
# Placed timing of the top's critical hops
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scripts common.tcl]
open_stage
estimate_parasitics -placement

# Worst setup slack through a set of pins, or none
proc worst_through {args} {
    set paths [find_timing_paths {*}$args -path_delay max -sort_by_slack -group_path_count 1]
    if {![llength $paths]} { return none }
    format %.3f [get_property [lindex $paths 0] slack]
}

proc worst_hold {args} {
    set paths [find_timing_paths {*}$args -path_delay min -sort_by_slack -group_path_count 1]
    if {![llength $paths]} { return none }
    format %.3f [get_property [lindex $paths 0] slack]
}

# ===========================================================================
# Hops
# ===========================================================================
# Read-modify-write: B_DOUT through the adder and its multiplexer to A_DIN
set bank_reads  [get_pins -hierarchical */u_macro/B_DOUT*]
set bank_writes [get_pins -hierarchical */u_macro/A_DIN*]

# Engine requests to the bank section, and responses and credits back
set engine_requests  [get_pins {u_engine*/splat_valid u_engine*/splat_cell* u_engine*/splat_sum* \
                                u_engine*/splat_count* u_engine*/slice_valid u_engine*/slice_cell*}]
set engine_responses [get_pins {u_engine*/slice_resp_* u_engine*/slice_credit u_engine*/splat_credit}]

set reports $out_dir/reports
report_checks -through $bank_reads -to $bank_writes -path_delay max -group_path_count 8 \
    -fields {fanout cap slew} -format full_clock_expanded > $reports/timing.rmw.rpt
report_checks -to $bank_writes -path_delay min -group_path_count 8 -fields {fanout cap slew} \
    >> $reports/timing.rmw.rpt
report_checks -through $engine_requests -path_delay max -group_path_count 8 -fields {fanout cap slew} \
    > $reports/timing.requests.rpt
report_checks -through $engine_responses -path_delay max -group_path_count 8 -fields {fanout cap slew} \
    >> $reports/timing.requests.rpt
foreach clock [lsort [array names clock_margin]] {
    report_checks -path_group $clock -path_delay max -group_path_count 20 -fields {fanout cap slew} \
        > $reports/timing.$clock.rpt
}

# ===========================================================================
# Summary
# ===========================================================================
set summary [open $reports/timing.summary.rpt w]
puts $summary [format "%-28s %s" stage timing]
puts $summary [format "%-28s %s" rmw_setup_ns       [worst_through -through $bank_reads -to $bank_writes]]
puts $summary [format "%-28s %s" rmw_hold_ns        [worst_hold -to $bank_writes]]
puts $summary [format "%-28s %s" request_setup_ns   [worst_through -through $engine_requests]]
puts $summary [format "%-28s %s" response_setup_ns  [worst_through -through $engine_responses]]
foreach clock [lsort [array names clock_margin]] {
    puts $summary [format "%-28s %s" ${clock}_setup_ns [worst_through -path_group $clock]]
    puts $summary [format "%-28s %s" ${clock}_hold_ns  [worst_hold -path_group $clock]]
}
puts $summary [format "%-28s %.1f" cell_area_um2 [cell_area]]
close $summary
