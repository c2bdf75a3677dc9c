# ---------------------------------------------------------------------------
# spares.tcl
# Spare cell clusters in the placement's white space
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
open_stage

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
proc dbu {microns} { return [expr {round($microns * $::dbu)}] }

# ===========================================================================
# Cluster sites
# ===========================================================================
# A grid of pitch spares(pitch) over the core.  A site is taken where a row
# runs under it and no macro, halo or kept-out box lies within
# spares(clearance) of it.
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box  [$inst getBBox]
    set edge [dbu [expr {$floorplan(halo) + $spares(clearance)}]]
    lappend blocked [list [expr {[$box xMin] - $edge}] [expr {[$box yMin] - $edge}] \
                          [expr {[$box xMax] + $edge}] [expr {[$box yMax] + $edge}]]
}
foreach box $spares(keepout) {
    lassign $box x0 y0 x1 y1
    set edge $spares(clearance)
    lappend blocked [list [dbu [expr {$x0 - $edge}]] [dbu [expr {$y0 - $edge}]] \
                          [dbu [expr {$x1 + $edge}]] [dbu [expr {$y1 + $edge}]]]
}

proc on_rows {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 1 }
    }
    return 0
}

set clear [dbu $spares(clearance)]
set sites {}
set rejected 0
set pitch [dbu $spares(pitch)]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set free [expr {$x - $clear >= [$core xMin] && $x + $clear <= [$core xMax] &&
                        $y - $clear >= [$core yMin] && $y + $clear <= [$core yMax] && [on_rows $x $y]}]
        foreach box $blocked {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set free 0; break }
        }
        if {$free} { lappend sites [list $x $y] } else { incr rejected }
    }
}
if {![llength $sites]} {
    puts "Error: no cluster site on the rows"
    exit 1
}

# ===========================================================================
# Clusters
# ===========================================================================
# Every input is tied, the spare flops' resets high and the rest low, with
# at most spares(tie_fanout) pins on a tie cell.  Outputs stay open.  The
# flops hang on the clock net, so that the tree takes them as sinks, or
# with no spares(clock) have their clock pins tied low.
set clock_net {}
if {$spares(clock) ne ""} { set clock_net [[$block findBTerm $spares(clock)] getNet] }
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc tie_net {cluster value x y} {
    global block spares tie_state
    set key $cluster,$value
    if {![info exists tie_state($key)] || [lindex $tie_state($key) 1] >= $spares(tie_fanout)} {
        set index [expr {[info exists tie_state($key)] ? [lindex $tie_state($key) 2] + 1 : 0}]
        set kind  [expr {$value ? "hi" : "lo"}]
        set master [[ord::get_db] findMaster [expr {$value ? $spares(tie_high) : $spares(tie_low)}]]
        set inst [odb::dbInst_create $block $master [format "spare_c%03d_tie%s_%d" $cluster $kind $index]]
        set net  [odb::dbNet_create $block [format "spare_c%03d_%s_%d" $cluster $kind $index]]
        [$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set tie_state($key) [list $net 0 $index]
    }
    lassign $tie_state($key) net count index
    set tie_state($key) [list $net [incr count] $index]
    return $net
}

set spare_insts {}
set cluster 0
foreach site $sites {
    lassign $site cx cy
    set x [expr {$cx - [dbu 12.0]}]
    set y [expr {$cy - $row_height}]
    foreach {kind entry} $spares(kinds) {
        lassign $entry master_name count
        set master [[ord::get_db] findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master [format "spare_c%03d_%s_%d" $cluster $kind $index]]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                set pin [$mterm getName]
                if {$pin eq $spares(clock_pin) && $clock_net ne ""} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect [tie_net $cluster [expr {$pin in $spares(high_pins)}] $x $y]
                }
            }
            lappend spare_insts $inst
            set x [expr {$x + [$master getWidth] + [dbu 1.0]}]
            if {$x > $cx + [dbu 12.0]} {
                set x [expr {$cx - [dbu 12.0]}]
                set y [expr {$y + $row_height}]
            }
        }
    }
    incr cluster
}

# ===========================================================================
# Legal places, then fixed
# ===========================================================================
set_placement_padding -global -left $place(padding) -right $place(padding)
detailed_placement
set ties 0
foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    if {[string match *_tie* [$inst getName]]} { incr ties }
}
hold_spares

# ===========================================================================
# Checks and reports
# ===========================================================================
check_supplies spares
check_placement -verbose -report_file_name $out_dir/reports/spares.check.rpt

set area 0.0
foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open $out_dir/reports/spares.rpt w]
puts $report [format "%-24s %d" clusters $cluster]
puts $report [format "%-24s %d" sites_rejected $rejected]
puts $report [format "%-24s %d" spare_cells [llength $spare_insts]]
puts $report [format "%-24s %d" tie_cells $ties]
puts $report [format "%-24s %.1f" spare_area_um2 $area]
puts $report [format "%-24s %.3f" spare_share_pct [expr {100.0 * $area / [cell_area]}]]
close $report

estimate_parasitics -placement
save_stage spares
check_margin spares
