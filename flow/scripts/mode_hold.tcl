# ---------------------------------------------------------------------------
# mode_hold.tcl
# Hold of one mode at both corners on a saved stage
# ---------------------------------------------------------------------------
# The stages time hold with scan enable and test mode free, which sign-off
# never does: it times each mode's own constraints.  This session reads one
# mode's file over the stage's own parasitics (FLOW_HOLD_STAGE and
# FLOW_HOLD_MODE name them) and holds both corners to the stage's hold
# margin.  The constraints are read after the parasitics, as sign-off reads
# them, so that the port budgets count from this layout's clock arrival.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

foreach variable {FLOW_HOLD_STAGE FLOW_HOLD_MODE FLOW_HOLD_SDC} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "Error: $variable is not set"
        exit 1
    }
}
set stage $::env(FLOW_HOLD_STAGE)
set mode  $::env(FLOW_HOLD_MODE)
if {![file isfile $::env(FLOW_HOLD_SDC)]} {
    puts "Error: no $mode mode constraints $::env(FLOW_HOLD_SDC)"
    exit 1
}

# ===========================================================================
# Database and parasitics
# ===========================================================================
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $tech(lib,$corner) { read_liberty -corner $corner $lib }
}
read_db $::env(FLOW_IN)
rc_corners {slow fast}
set_wire_values
switch -- $stage {
    cts {
        estimate_parasitics -placement
    }
    global_route {
        file mkdir $out_dir/hold_$mode
        estimate_global_routes set_common_wire_values $out_dir/hold_$mode
    }
    detail_route - fill - eco {
        set stem [expr {$stage eq "eco" ? "final" : $stage}]
        foreach corner {slow fast} {
            if {![file isfile $out_dir/${stem}_$corner.spef]} {
                puts "Error: no parasitics $out_dir/${stem}_$corner.spef for $stage"
                exit 1
            }
            read_spef -corner $corner $out_dir/${stem}_$corner.spef
        }
    }
    default {
        puts "Error: no parasitics known for stage $stage"
        exit 1
    }
}

# ===========================================================================
# Mode constraints
# ===========================================================================
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLOW_HOLD_SDC)} message]} {
    puts "Error: $stage can't read its $mode mode constraints: $message"
    exit 1
}
set_propagated_clock [all_clocks]

# ===========================================================================
# Hold by corner
# ===========================================================================
set report [open $out_dir/reports/$stage.hold_$mode.rpt w]
set misses 0
foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "Error: $stage has no hold path in mode $mode at corner $corner"
        exit 1
    }
    set slack [get_property [lindex $paths 0] slack]
    set worst [worst_slack -min -corner $corner]
    if {abs($worst - $slack) > 0.0005} {
        puts "Error: $stage hold slack in mode $mode at corner $corner reads $worst ns and $slack ns"
        exit 1
    }
    puts $report [format "%-24s %.3f %s" hold_${mode}_${corner}_ns $slack \
                      [get_full_name [get_property [lindex $paths 0] endpoint]]]
    if {$slack < $margin(hold,$stage)} {
        puts "Error: $stage hold slack [format %.3f $slack] ns in mode $mode at corner $corner misses the stage margin $margin(hold,$stage) ns"
        incr misses
    }
}
puts $report [format "%-24s %.3f" hold_margin_ns $margin(hold,$stage)]
close $report
if {$misses} { exit 1 }
