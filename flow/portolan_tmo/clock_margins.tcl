# ---------------------------------------------------------------------------
# clock_margins.tcl
# One stage, then setup figures and margins per clock
# ---------------------------------------------------------------------------
# FLOW_SCRIPT is the stage script and FLOW_STAGE its name.  The stage's own
# check holds the worst path of any clock; here each clock that has a
# clock_margin is held to it once the stage has placed cells.

source $::env(FLOW_SCRIPT)
set stage $::env(FLOW_STAGE)

# Worst and total negative setup slack of the paths that a clock captures
proc clock_slack {clock} {
    set paths [find_timing_paths -path_group $clock -path_delay max -sort_by_slack \
                   -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts "Error: no timed path is captured by $clock"
        exit 1
    }
    set worst [get_property [lindex $paths 0] slack]
    set total 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    list $worst $total [llength $paths]
}

set placed [expr {$stage in {global_place scan_stitch release detail_place timing}}]
set report [open $out_dir/reports/$stage.clocks.rpt w]
puts $report [format "%-12s %10s %12s %10s %10s" clock wns_ns tns_ns endpoints margin_ns]
set missed {}
foreach clock [lsort [array names clock_margin]] {
    lassign [clock_slack $clock] wns tns endpoints
    puts $report [format "%-12s %10.3f %12.3f %10d %10.3f" $clock $wns $tns $endpoints $clock_margin($clock)]
    if {$placed && $wns < $clock_margin($clock)} {
        lappend missed "$clock [format %.3f $wns] ns against $clock_margin($clock) ns"
    }
}
close $report

foreach miss $missed {
    puts "Error: $stage worst setup slack of $miss"
}
if {[llength $missed]} { exit 1 }
