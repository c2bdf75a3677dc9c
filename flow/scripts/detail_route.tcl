# ---------------------------------------------------------------------------
# detail_route.tcl
# Detailed routing and timing on extracted parasitics
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners
set_thread_count $route(threads)

set signal_layers $tech($design(top),signal_layers)
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]
detailed_route -output_drc $out_dir/reports/detail_route.drc.rpt -verbose 1

# Markers left by the router, one "violation type" entry each
set markers 0
if {[file exists $out_dir/reports/detail_route.drc.rpt]} {
    set handle [open $out_dir/reports/detail_route.drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
set antennas [check_antennas -report_file $out_dir/reports/detail_route.antenna.rpt]

# The router's patches are dropped by extraction, so the database is
# saved ahead of it
check_placement -verbose -report_file_name $out_dir/reports/detail_route.check.rpt
save_stage detail_route

extract_routed detail_route
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $out_dir/reports/detail_route.drv.rpt
check_clock_tree detail_route
check_margin detail_route

set summary [open $out_dir/reports/detail_route.summary.rpt a]
puts $summary [format "%-24s %d" drc_markers $markers]
puts $summary [format "%-24s %d" antenna_violations $antennas]
close $summary
check_hold detail_route
fail_on $markers "routing rule violations, see $out_dir/reports/detail_route.drc.rpt"
fail_on $antennas "antenna violations, see $out_dir/reports/detail_route.antenna.rpt"
