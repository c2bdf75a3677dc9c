# ---------------------------------------------------------------------------
# common.tcl
# Loading, saving and margin checks shared by stages
# ---------------------------------------------------------------------------
# Inputs come from FLOW_TECH, FLOW_SETTINGS, FLOW_SDC, FLOW_IN and FLOW_OUT.

source $::env(FLOW_TECH)
source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] corner_rc.tcl]
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir/reports
set_thread_count 4

# Liberty and constraints around a saved database
proc open_stage {} {
    global tech sdc
    foreach lib $tech(lib,slow) { read_liberty $lib }
    read_db $::env(FLOW_IN)
    set_dont_use $tech(dont_use)
    read_constraints $sdc(free_ports)
}

# An object query in the constraints that finds nothing stops the stage.
# Ports in free_ports lose their case analysis, so that the flow times and
# repairs the paths of every mode at once.
proc read_constraints {{free_ports {}}} {
    global tech
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {[info commands ::strict_$command] ne ""} continue
        rename ::$command ::strict_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::strict_COMMAND {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "COMMAND $args matches nothing"
            }
            return $found
        }]
    }
    read_sdc $::env(FLOW_SDC)
    foreach port $free_ports { unset_case_analysis [get_ports $port] }
    set_wire_values
}

# Wire values of every corner, capacitance times factor: the platform's,
# then the level's own, fitted to extraction on its routed layouts
# (generated beside its settings by flow/tech/fit_layer_rc.py), then cuts
proc set_wire_values {{factor 1.0}} {
    global tech
    source_scaled_rc [list [lindex $tech(set_rc) 0] \
                          [file join [file dirname $::env(FLOW_SETTINGS)] layer_rc.tcl]] $factor
    set_cut_rc
}

# The same values on every corner at one scale, for estimate_global_routes
proc set_common_wire_values {scale factor} {
    global tech rc_corners
    set corners $rc_corners
    set rc_corners [list {} $scale]
    set status [catch { set_wire_values $factor } message]
    set rc_corners $corners
    if {$status} { error $message }
}

# Each cut at the kit's LEF resistance, which sign-off's extraction uses.
# The platform's set-up gives Via1 to Via4 2 ohm against the kit's 20, and
# the value also reaches the flow's own extraction.
proc set_cut_rc {} {
    global tech
    foreach {layer ohms} [join $tech(cut_rc)] {
        if {$layer eq "Cont"} continue
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# Checkpoint as database and as DEF
proc save_stage {name} {
    global out_dir
    write_db  $out_dir/$name.odb
    write_def $out_dir/$name.def
}

# Timing summary, then the stage's setup margin.  Before placement the
# margin holds for setup paths between registers: port, reset and scan
# enable nets are unbuffered until placement builds their trees.
proc check_margin {stage {scope all}} {
    global out_dir margin design
    if {$scope eq "all"} {
        set wns [worst_slack -max]
    } else {
        set paths [find_timing_paths -from [all_registers] -to [all_registers] \
                       -path_group $design(clock) -path_delay max -sort_by_slack -group_path_count 1]
        if {![llength $paths]} {
            puts "Error: $stage has no timed path between registers"
            exit 1
        }
        set wns [get_property [lindex $paths 0] slack]
    }
    set tns [margin_tns $scope]
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        > $out_dir/reports/$stage.timing.rpt
    report_checks -path_delay min -group_path_count 5 >> $out_dir/reports/$stage.timing.rpt
    set summary [open $out_dir/reports/$stage.summary.rpt w]
    puts $summary [format "%-24s %s" stage $stage]
    puts $summary [format "%-24s %s" margin_paths $scope]
    puts $summary [format "%-24s %.3f" wns_ns $wns]
    puts $summary [format "%-24s %.3f" tns_ns $tns]
    puts $summary [format "%-24s %.3f" margin_ns $margin($stage)]
    puts $summary [format "%-24s %.1f" cell_area_um2 [cell_area]]
    close $summary
    if {$wns < $margin($stage)} {
        puts "Error: $stage worst setup slack [format %.3f $wns] ns misses the stage margin $margin($stage) ns"
        exit 1
    }
}

# Total negative setup slack over the paths that the margin judges: every
# endpoint, or before placement the register-to-register paths of the main
# clock, one path an endpoint
proc margin_tns {scope} {
    global design
    if {$scope eq "all"} { return [total_negative_slack -max] }
    set tns 0.0
    foreach path [find_timing_paths -from [all_registers] -to [all_registers] -path_group $design(clock) \
                      -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    return $tns
}

# Standard-cell and macro area of the placed design
proc cell_area {{kind std}} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] != ($kind eq "macro")} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double($area) / $dbu / $dbu}]
}

# Spare cells and their tie nets kept from repair and resizing.  The flops
# stay free until the tree has taken them as sinks, since the tree builder
# stops on a flop it may not touch.
proc hold_spares {{flops 0}} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match spare_c* [$inst getName]]} continue
        if {!$flops && [string match spare_c*_sdff_* [$inst getName]]} continue
        $inst setDoNotTouch 1
    }
    foreach net [$block getNets] {
        if {[string match spare_c* [$net getName]]} { $net setDoNotTouch 1 }
    }
}

# Stop on a finding that a check reports
proc fail_on {count what} {
    if {$count != 0} {
        puts "Error: $count $what"
        exit 1
    }
}

# Macros placed, inside the core, apart and in an allowed orientation
proc check_macros {orients} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set bad 0
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {![$inst isPlaced]} {
            puts "Error: macro $name is not placed"
            incr bad
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "Error: macro $name lies outside the core"
            incr bad
        }
        if {[$inst getOrient] ni $orients} {
            puts "Error: macro $name has orientation [$inst getOrient], not one of $orients"
            incr bad
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "Error: macro $name overlaps [$other getName]"
                incr bad
            }
        }
        lappend macros $inst
    }
    fail_on $bad "illegal macro placements"
}

# Every endpoint constrained, every register clocked, no loop
proc check_constraints {stage} {
    global out_dir
    set report $out_dir/reports/$stage.check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
        -generated_clocks -no_output_delay > $report
    set handle [open $report]
    set text [string trim [read $handle]]
    close $handle
    if {$text ne ""} {
        puts $text
        puts "Error: $stage constraints are incomplete, see $report"
        exit 1
    }
}

# Every supply pin on its net, and with grid both grids joined from their
# pins; cells count there only once they stand legally on rows.
proc check_supplies {stage {grid grid}} {
    global out_dir
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "Error: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                incr open
            }
        }
    }
    fail_on $open "unconnected supply pins"
    if {$grid ne "grid"} return
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $out_dir/reports/$stage.$net.grid.rpt
    }
}
