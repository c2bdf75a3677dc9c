# ---------------------------------------------------------------------------
# corners.tcl
# Slow and fast corners for the stages after placement
# ---------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, so both
# are loaded.  Once the tree is built, the SDC is read with
# ::clock_tree_built set, which moves the port budgets onto the tree.
proc open_corners {{tree_built 1}} {
    global tech sdc
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $tech(lib,$corner) { read_liberty -corner $corner $lib }
    }
    read_db $::env(FLOW_IN)
    set_dont_use $tech(dont_use)
    rc_corners {slow fast}
    set ::clock_tree_built $tree_built
    read_constraints $sdc(free_ports)
    if {$tree_built} { set_propagated_clock [all_clocks] }
}

# Parasitics of the routed metal, by the platform's extraction rules.  The
# nominal file serves the flat checks and the ECO flows, and each corner
# reads its own scaled copy.
proc extract_routed {stage} {
    global tech out_dir rc_scale
    extract_parasitics -ext_model_file [lindex $tech(rcx_rules) 0]
    write_spef $out_dir/$stage.spef
    foreach corner {slow fast} {
        scale_spef $out_dir/$stage.spef $out_dir/${stage}_$corner.spef $rc_scale($corner)
        read_spef -corner $corner $out_dir/${stage}_$corner.spef
    }
}

# Worst hold slack over both corners, against the stage's hold margin
proc check_hold {stage} {
    global out_dir margin
    set wns [worst_slack -min]
    set summary [open $out_dir/reports/$stage.summary.rpt a]
    puts $summary [format "%-24s %.3f" hold_wns_ns $wns]
    puts $summary [format "%-24s %.3f" hold_margin_ns $margin(hold,$stage)]
    close $summary
    if {$wns < $margin(hold,$stage)} {
        puts "Error: $stage worst hold slack [format %.3f $wns] ns misses the stage margin $margin(hold,$stage) ns"
        exit 1
    }
}

# Clock insertion and spread at the register pins of one corner, from the
# latency report: {earliest latest}
proc clock_latency {corner} {
    global design
    with_output_to_variable text [list report_clock_latency -clocks $design(clock) -scenes $corner -digits 4]
    if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\n} $text -> early late]} {
        puts $text
        puts "Error: no latency line in the clock latency report of corner $corner"
        exit 1
    }
    list $early $late
}

# Insertion, spread and slew of the tree, written and held to its limits
proc check_clock_tree {stage} {
    global out_dir cts
    set report [open $out_dir/reports/$stage.clock.rpt w]
    foreach corner {slow fast} {
        lassign [clock_latency $corner] early late
        puts $report [format "%-24s %.3f" insertion_${corner}_ns $late]
        puts $report [format "%-24s %.3f" spread_${corner}_ns [expr {$late - $early}]]
        set insertion($corner) $late
        set spread($corner) [expr {$late - $early}]
    }
    puts $report [format "%-24s %.3f" max_insertion_ns $cts(max_insertion)]
    puts $report [format "%-24s %.3f" max_skew_ns $cts(max_skew)]
    close $report
    report_clock_skew -scenes slow >> $out_dir/reports/$stage.clock.rpt
    report_clock_latency -scenes slow >> $out_dir/reports/$stage.clock.rpt
    if {$insertion(slow) > $cts(max_insertion)} {
        puts "Error: $stage clock insertion [format %.3f $insertion(slow)] ns exceeds $cts(max_insertion) ns"
        exit 1
    }
}
