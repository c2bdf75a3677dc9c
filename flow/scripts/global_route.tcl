# ---------------------------------------------------------------------------
# global_route.tcl
# Global routes, repair on them and antenna repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners

set signal_layers $tech($design(top),signal_layers)
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

with_output_to_variable routing {
    global_route -congestion_report_file $out_dir/reports/global_route.congestion.rpt -verbose
}
puts $routing

# Total over the adjusted capacity, from the router's final table
if {![regexp -line {^Total\s+[0-9]+\s+[0-9]+\s+\S+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)\s*$} $routing -> routed_overflow]} {
    puts "Error: no final congestion table in the router's output"
    exit 1
}

# ===========================================================================
# Repair on the routes
# ===========================================================================
estimate_global_routes set_common_wire_values $out_dir
global_route -start_incremental

# A level may keep a share of each slew and load limit in hand, because
# sign-off extracts its slow corner with more capacitance than this estimate
set drv_margin [expr {[info exists route(drv_margin)] ? $route(drv_margin) : 0}]
repair_design -slew_margin $drv_margin -cap_margin $drv_margin
# Port buffers stay: sign-off asks for one at every switching port
repair_timing -setup -skip_buffer_removal

unset_dont_use $tech(hold_cells)
repair_timing -hold -hold_margin $cts(hold_margin)
set_dont_use $tech(hold_cells)

# Hold and setup repair load nets again after the first pass, so slew and
# load are repaired once more with the same margin
repair_design -slew_margin $drv_margin -cap_margin $drv_margin
detailed_placement
global_route -end_incremental

# ===========================================================================
# Antennas
# ===========================================================================
# The diode is barred from every other repair, so it is freed here only
unset_dont_use $route(antenna_cell)
repair_antennas $route(antenna_cell) -ratio_margin $route(antenna_margin)
set_dont_use $route(antenna_cell)

# Hold buffers and diodes load nets after the setup repair has judged them.
# A level that sets route(final_setup) repairs setup once more on the final
# global routes, where its long reset and scan nets lost their slack to them.
if {[info exists route(final_setup)] && $route(final_setup)} {
    estimate_global_routes set_common_wire_values $out_dir
    global_route -start_incremental
    repair_timing -setup -skip_buffer_removal
    detailed_placement
    global_route -end_incremental
}
check_antennas -report_file $out_dir/reports/global_route.antenna.rpt

# ===========================================================================
# Checks and reports
# ===========================================================================
check_macros $floorplan(macro_orients)
check_supplies global_route
check_placement -verbose -report_file_name $out_dir/reports/global_route.check.rpt

estimate_global_routes set_common_wire_values $out_dir
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $out_dir/reports/global_route.drv.rpt
report_design_area > $out_dir/reports/global_route.area.rpt
check_clock_tree global_route

save_stage global_route
check_margin global_route

# Tracks over the adjusted capacity, from the congestion report.  The
# router writes that report only where some edge is over, so without it the
# final table must give no overflow.  The route itself fails where an edge
# runs out of real tracks.
set overflow 0
if {[file exists $out_dir/reports/global_route.congestion.rpt]} {
    set handle [open $out_dir/reports/global_route.congestion.rpt]
    foreach {match tracks} [regexp -all -inline -line {congestion:([0-9]+)} [read $handle]] {
        incr overflow $tracks
    }
    close $handle
} elseif {$routed_overflow != 0} {
    puts "Error: the router gives $routed_overflow tracks of overflow but wrote no congestion report"
    exit 1
}
set summary [open $out_dir/reports/global_route.summary.rpt a]
puts $summary [format "%-24s %d" overflow $overflow]
close $summary
check_hold global_route
