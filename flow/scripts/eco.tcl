# ---------------------------------------------------------------------------
# eco.tcl
# Timing repair on the filled layout's corner parasitics
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners
set_thread_count $route(threads)
set block [ord::get_db_block]

# ===========================================================================
# Corner parasitics
# ===========================================================================
# The stage judges every figure on one source whether or not it changes the
# layout: the flow's own extraction, scaled for each corner as sign-off
# scales its own (corner_rc.tcl).  FLOW_SPEF_slow and FLOW_SPEF_fast are the
# filled layout's corner files, and a changed layout is extracted again.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_SPEF_$corner)
}

# A driver without parasitics stops the stage where its net has loads.
# Unread inputs and unused SRAM outputs have no wire, so they are passed.
proc check_annotation {} {
    with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
    if {![regexp {Found ([0-9]+) unannotated drivers\.\n(.*)Found ([0-9]+) partially unannotated drivers\.} \
              $text -> count names partial]} {
        puts $text
        puts "Error: no driver count in the parasitic annotation report"
        exit 1
    }
    set names [string trim $names]
    if {[llength $names] != $count} {
        puts "Error: the annotation report counts $count drivers and lists [llength $names]"
        exit 1
    }
    set missing 0
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            puts "Error: unannotated driver $name is not in the design"
            incr missing
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter {direction == input}] \
                          [get_ports -quiet -of_objects $net -filter {direction == output}]]
        if {[llength $loads]} {
            puts "Error: net [get_full_name $net] has loads and no parasitics"
            incr missing
        }
    }
    fail_on $missing "loaded nets without parasitics"
    fail_on $partial "drivers with partial parasitics"
}
check_annotation

# The annotation report covers the first corner only, so the other file
# must hold as many nets
proc spef_nets {file} {
    set handle [open $file]
    set count [regexp -all -line {^\*D_NET } [read $handle]]
    close $handle
    return $count
}
if {[spef_nets $::env(FLOW_SPEF_slow)] != [spef_nets $::env(FLOW_SPEF_fast)]} {
    puts "Error: the slow and fast SPEF hold [spef_nets $::env(FLOW_SPEF_slow)] and [spef_nets $::env(FLOW_SPEF_fast)] nets"
    exit 1
}

# ===========================================================================
# Sign-off's antenna findings
# ===========================================================================
# Sign-off judges antennas on the layout that it reads from the DEF, and has
# found ratios over the limit where the flow's own check on its database
# finds none (a bank's address input at the top read 206.77 against 112.58,
# run release-1.1 candidate).  Its report of the filled layout is therefore
# read here: each gate pin under a violated layer gets a diode beside it.
proc signoff_antennas {report} {
    set log [file join [file dirname $report] antenna.log]
    foreach file [list $report $log] {
        if {![file exists $file]} {
            puts "Error: no sign-off antenna file $file"
            exit 1
        }
    }
    set handle [open $log]
    set log_text [read $handle]
    close $handle
    if {![regexp {Found ([0-9]+) net violations} $log_text -> count] || ![string match "*SCRIPT FINISHED*" $log_text]} {
        puts "Error: sign-off's antenna log $log gives no count of net violations"
        exit 1
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set pins {}
    set nets {}
    set net {}
    set pin {}
    foreach line [split $text \n] {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin {}
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match *(VIOLATED)* $line] && $pin ne ""} {
            if {[list $net $pin] ni $pins} { lappend pins [list $net $pin] }
            if {$net ni $nets} { lappend nets $net }
        }
    }
    if {[llength $nets] != $count} {
        puts "Error: sign-off counts $count antenna nets and its report shows [llength $nets] violated"
        exit 1
    }
    return $pins
}
set antenna_pins [signoff_antennas $::env(FLOW_ANTENNA)]
puts "ECO: sign-off finds [llength $antenna_pins] gate pins under a violated layer"

# ===========================================================================
# Figures and misses
# ===========================================================================
# Slack of both corners and the count of slew, load and fanout violations
proc eco_figures {} {
    set figures {}
    foreach corner {slow fast} {
        dict set figures setup_$corner     [worst_slack -max -corner $corner]
        dict set figures setup_tns_$corner [total_negative_slack -max -corner $corner]
        dict set figures hold_$corner      [worst_slack -min -corner $corner]
        dict set figures hold_tns_$corner  [total_negative_slack -min -corner $corner]
    }
    dict set figures slew        [sta::max_slew_violation_count]
    dict set figures capacitance [sta::max_capacitance_violation_count]
    dict set figures fanout      [sta::max_fanout_violation_count]
    return $figures
}

# Kinds of miss against zero slack and the limits: setup, hold, limits
proc eco_misses {figures} {
    set misses {}
    if {min([dict get $figures setup_slow], [dict get $figures setup_fast]) < 0} { lappend misses setup }
    if {min([dict get $figures hold_slow], [dict get $figures hold_fast]) < 0}   { lappend misses hold }
    if {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout] > 0} {
        lappend misses limits
    }
    return $misses
}

set before [eco_figures]
set misses [eco_misses $before]
if {[llength $antenna_pins]} { lappend misses antennas }
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out_dir/reports/eco.before.rpt
report_checks -path_delay min -group_path_count 10 >> $out_dir/reports/eco.before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/reports/eco.before.rpt

# ===========================================================================
# Cell records
# ===========================================================================
# Master, place and pin connections of every cell but fill, by name
proc cell_records {} {
    global tech
    set records {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $tech(fill_cells)} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
        dict set records [$inst getName] [list $master [$inst getLocation] [$inst getOrient] $pins]
    }
    return $records
}

# Standard-cell area of the fill cells
proc fill_area {} {
    global tech
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ni $tech(fill_cells)} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double($area) / $dbu / $dbu}]
}

# Router markers in a report, one "violation type" entry each
proc router_markers {report} {
    if {![file exists $report]} {
        puts "Error: the router wrote no report $report"
        exit 1
    }
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# ===========================================================================
# Repair
# ===========================================================================
set added   {}
set resized {}
set moved   {}
set rewired {}
set removed {}
set rerouted {}
set markers  0
set antennas 0
set diodes   0
set repaired {}
set repaired_pins {}

if {[llength $misses]} {
    remove_fillers
    set old_cells [cell_records]

    set signal_layers $tech($design(top),signal_layers)
    set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]
    foreach {layer adjustment} $route(adjustment) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental

    # A diode beside each gate pin that sign-off finds under a violated
    # layer, placed at the pin and legalized with the other new cells
    set diode_master [[ord::get_db] findMaster $route(antenna_cell)]
    foreach entry $antenna_pins {
        lassign $entry net_name pin_name
        set net   [$block findNet $net_name]
        set iterm [$block findITerm $pin_name]
        if {$net eq "NULL" || $iterm eq "NULL" || [$iterm getNet] ne $net} {
            puts "Error: sign-off's antenna pin $pin_name on $net_name is not in the database"
            exit 1
        }
        set box [$iterm getBBox]
        set diode [odb::dbInst_create $block $diode_master "antenna_signoff_[llength $repaired_pins]"]
        [$diode findITerm A] connect $net
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        lappend repaired_pins $pin_name
    }
    if {[llength $antenna_pins]} { lappend repaired antennas }

    # Each repair runs only for a kind of miss that is there, so that a
    # layout that meets the rest keeps it as it is.  A net that a repair
    # splits keeps the parasitics of the whole old net, which makes a new
    # hold cell look far slower than it is.  After each round the placed
    # cells are estimated afresh and the corner files read again, which
    # leaves only the changed nets estimated, and the next round repairs
    # what still misses.
    set round_misses [lsearch -all -inline -not -exact $misses antennas]
    if {[llength $antenna_pins] && ![llength $round_misses]} {
        # Diodes alone: legalized with every unchanged cell locked
        set locked {}
        foreach inst [$block getInsts] {
            if {[string match antenna_signoff_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }
    }
    for {set round 1} {[llength $round_misses] && $round <= $eco(rounds)} {incr round} {
        if {"limits" in $round_misses} {
            repair_design -slew_margin $eco(drv_margin) -cap_margin $eco(drv_margin)
        }
        if {"setup" in [eco_misses [eco_figures]]} {
            # Port buffers stay: sign-off asks for one at every switching port
            repair_timing -setup -setup_margin $eco(setup_margin) -skip_buffer_removal
            lappend repaired setup
        }
        if {"hold" in [eco_misses [eco_figures]]} {
            unset_dont_use $tech(hold_cells)
            repair_timing -hold -hold_margin $eco(hold_margin)
            set_dont_use $tech(hold_cells)
            lappend repaired hold
        }
        # Hold and setup repair load nets again, so slew and load are
        # repaired once more with the same margin
        repair_design -slew_margin $eco(drv_margin) -cap_margin $eco(drv_margin)
        lappend repaired limits

        # Only new, resized and moved cells may move in legalization
        set new_cells [cell_records]
        set locked {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $old_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
            if {[lrange [dict get $new_cells $name] 0 2] ne [lrange [dict get $old_cells $name] 0 2]} continue
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }

        # Pins that a changed net has gained are missing from sign-off's
        # file, which the reader reports for each one
        estimate_parasitics -placement
        suppress_message STA 1647
        suppress_message STA 1654
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(FLOW_SPEF_$corner)
        }
        unsuppress_message STA 1647
        unsuppress_message STA 1654
        set round_misses [eco_misses [eco_figures]]
        puts "ECO round $round leaves misses: [expr {[llength $round_misses] ? $round_misses : "none"}]"
    }
    set repaired [lsort -unique $repaired]

    # Changes by cell, and the nets on both sides of each change
    set new_cells [cell_records]
    set touched {}
    dict for {name record} $old_cells {
        if {![dict exists $new_cells $name]} {
            lappend removed $name [lindex $record 0]
        } else {
            set now [dict get $new_cells $name]
            if {$now eq $record} continue
            if {[lindex $now 0] ne [lindex $record 0]} {
                lappend resized $name "[lindex $record 0] [lindex $now 0]"
            } elseif {[lrange $now 1 2] ne [lrange $record 1 2]} {
                lappend moved $name [lindex $now 0]
            } else {
                lappend rewired $name [lindex $now 0]
            }
            foreach {pin net} [lindex $now 3] { dict set touched $net 1 }
        }
        foreach {pin net} [lindex $record 3] { dict set touched $net 1 }
    }
    dict for {name record} $new_cells {
        if {[dict exists $old_cells $name]} continue
        lappend added $name [lindex $record 0]
        foreach {pin net} [lindex $record 3] { dict set touched $net 1 }
    }

    # Wires of touched nets are destroyed, so that the router draws them anew
    foreach name [lsort [dict keys $touched]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        lappend rerouted $name
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set after_repair [eco_figures]
    global_route -end_incremental

    detailed_route -output_drc $out_dir/reports/eco.drc.rpt -verbose 1
    set markers [router_markers $out_dir/reports/eco.drc.rpt]

    # Rerouted nets can break the antenna rules again: diodes, then the
    # router once more
    set antennas [check_antennas -report_file $out_dir/reports/eco.antenna.rpt]
    set cells_before_diodes [llength [$block getInsts]]
    for {set round 1} {$antennas > 0 && $round <= $eco(antenna_rounds)} {incr round} {
        unset_dont_use $route(antenna_cell)
        repair_antennas $route(antenna_cell) -ratio_margin $route(antenna_margin)
        set_dont_use $route(antenna_cell)
        detailed_route -output_drc $out_dir/reports/eco.drc.rpt -verbose 1
        set markers  [router_markers $out_dir/reports/eco.drc.rpt]
        set antennas [check_antennas -report_file $out_dir/reports/eco.antenna.rpt]
    }
    set diodes [expr {[llength [$block getInsts]] - $cells_before_diodes}]

    filler_placement $tech(fill_cells)
    global_connect
} else {
    set after_repair $before
}

# ===========================================================================
# Final layout
# ===========================================================================
set placed_area [expr {[cell_area] - [fill_area]}]
check_placement -verbose -report_file_name $out_dir/reports/eco.check.rpt
check_macros $floorplan(macro_orients)
check_supplies eco

# The router's patches are dropped by extraction, so the database is
# saved ahead of it
save_stage final
write_verilog -remove_cells $tech(fill_cells) $out_dir/final.v

# An unchanged layout keeps the filled layout's own extraction
if {[llength $misses]} {
    extract_routed final
} else {
    file copy -force [file rootname $::env(FLOW_IN)].spef $out_dir/final.spef
    foreach corner {slow fast} {
        file copy -force $::env(FLOW_SPEF_$corner) $out_dir/final_$corner.spef
    }
}
set after [eco_figures]

# ===========================================================================
# Report
# ===========================================================================
set report [open $out_dir/reports/eco.rpt w]
puts $report "ECO of $design(top) on the corner parasitics of the filled layout"
puts $report ""
foreach corner {slow fast} {
    puts $report [format "%-14s %s" "spef_$corner" $::env(FLOW_SPEF_$corner)]
}
puts $report [format "%-14s %s" misses [expr {[llength $misses] ? [join $misses " "] : "none"}]]
puts $report [format "%-14s %s" repairs [expr {[llength $repaired] ? [join $repaired " "] : "none"}]]
puts $report [format "%-14s %s" layout [expr {[llength $misses] ? "changed" : "unchanged"}]]
puts $report ""
puts $report "Every column is timed on the flow's extraction, scaled for each corner as"
puts $report "sign-off scales its own.  Before and repair read the filled layout's files,"
puts $report "with repaired nets estimated.  Routed reads a new extraction of a changed"
puts $report "layout, or repeats before where the layout is unchanged."
puts $report [format "%-22s %10s %10s %10s" figure before repair routed]
foreach key {setup_slow setup_fast hold_slow hold_fast setup_tns_slow setup_tns_fast hold_tns_slow hold_tns_fast} {
    puts $report [format "%-22s %10.3f %10.3f %10.3f" ${key}_ns \
        [dict get $before $key] [dict get $after_repair $key] [dict get $after $key]]
}
foreach key {slew capacitance fanout} {
    puts $report [format "%-22s %10d %10d %10d" ${key}_violations \
        [dict get $before $key] [dict get $after_repair $key] [dict get $after $key]]
}
puts $report ""
puts $report [format "%-22s %d" cells_added   [expr {[llength $added] / 2}]]
puts $report [format "%-22s %d" cells_resized [expr {[llength $resized] / 2}]]
puts $report [format "%-22s %d" cells_moved   [expr {[llength $moved] / 2}]]
puts $report [format "%-22s %d" cells_rewired [expr {[llength $rewired] / 2}]]
puts $report [format "%-22s %d" cells_removed [expr {[llength $removed] / 2}]]
puts $report [format "%-22s %d" nets_rerouted [llength $rerouted]]
puts $report [format "%-22s %d" signoff_antenna_pins [llength $antenna_pins]]
puts $report [format "%-22s %d" diodes_added [expr {$diodes + [llength $repaired_pins]}]]
puts $report [format "%-22s %d" router_markers $markers]
puts $report [format "%-22s %d" antenna_violations $antennas]
foreach {title list} [list added $added resized $resized moved $moved rewired $rewired removed $removed] {
    if {![llength $list]} continue
    puts $report ""
    puts $report "Cells $title"
    foreach {name master} $list { puts $report "  [format %-60s $name] $master" }
}
if {[llength $rerouted]} {
    puts $report ""
    puts $report "Nets rerouted"
    foreach name $rerouted { puts $report "  $name" }
}
close $report

# ===========================================================================
# Checks
# ===========================================================================
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/eco.drv.rpt
report_design_area > $out_dir/reports/eco.area.rpt
check_clock_tree eco
check_margin eco

set summary [open $out_dir/reports/eco.summary.rpt a]
puts $summary [format "%-24s %.1f" cell_area_no_fill_um2 $placed_area]
if {[llength $misses]} {
    puts $summary [format "%-24s %d" drc_markers $markers]
    puts $summary [format "%-24s %d" antenna_violations $antennas]
}
close $summary
check_hold eco
fail_on [expr {[dict get $after slew] + [dict get $after capacitance] + [dict get $after fanout]}] \
    "slew, load or fanout violations, see $out_dir/reports/eco.drv.rpt"
fail_on $markers "routing rule violations, see $out_dir/reports/eco.drc.rpt"
fail_on $antennas "antenna violations, see $out_dir/reports/eco.antenna.rpt"
