# ---------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placed location
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
open_stage

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Output net of a flop, made where only Q_N was used
proc output_net {inst} {
    global block
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $net
    }
    return $net
}

# Drivers left with no load, such as the scan output's tie and its buffer
proc remove_unloaded {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set input  "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

proc port_bterm {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        puts "Error: no scan port $name"
        exit 1
    }
    return $bterm
}

# ===========================================================================
# Flops by clock
# ===========================================================================
# A scan flop is any cell with a scan data pin, also one that repair resized.
proc is_scan_flop {inst} {
    expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

set clocks   [dict keys $scan(chains)]
set by_clock {}
foreach clock $clocks {
    dict set by_clock $clock {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[is_scan_flop $inst]} { dict lappend by_clock $clock $inst }
    }
}

# Every scan flop on exactly one listed clock
set count 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { incr count }
}
set chained [tcl::mathop::+ {*}[lmap clock $clocks { llength [dict get $by_clock $clock] }]]
if {$chained != $count} {
    puts "Error: $count scan flops, $chained of them on the clocks $clocks"
    exit 1
}

# ===========================================================================
# Order by location
# ===========================================================================
# A clock's flops are parted into vertical strips, one a chain, and each
# strip is walked in bands from south to north, east and west in turn.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# With scan(shape) loop each chain runs out and back, so that both of its
# ends lie at the edge of the level's scan pins.  The strips are stacked
# along that edge, and each strip is walked away from it through one half
# and back through the other, in steps one band wide.  ALONG is the axis
# that leads away from the edge: 0 (x) from the west, 1 (y) from the south.
proc loop_order {insts band along} {
    set across [expr {1 - $along}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
    }} $across] $insts]
    set half [expr {[llength $sorted] / 2}]
    set keyed {}
    foreach inst $sorted {
        set location [$inst getLocation]
        set step [expr {int([lindex $location $along] / $band)}]
        set side [expr {$step % 2 ? -[lindex $location $across] : [lindex $location $across]}]
        if {[llength $keyed] < $half} {
            lappend keyed [list $step $side $inst]
        } else {
            lappend keyed [list [expr {1000000 - $step}] $side $inst]
        }
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set loop  [expr {[info exists scan(shape)] && $scan(shape) eq "loop"}]
set along [expr {[info exists scan(end_edge)] && $scan(end_edge) eq "west" ? 0 : 1}]
set chains {}
foreach {clock ports} $scan(chains) {
    set axis [expr {$loop ? 1 - $along : 0}]
    set insts [lsort -command [list apply {{axis a b} {
        expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
    }} $axis] [dict get $by_clock $clock]]
    set strips [expr {[llength $ports] / 2}]
    set size   [expr {int(ceil(double([llength $insts]) / $strips))}]
    for {set index 0} {$index < $strips} {incr index} {
        set strip [lrange $insts [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        set band  [expr {int($scan(band) * $dbu)}]
        if {$loop} {
            set order [loop_order $strip $band $along]
        } else {
            set order [serpentine $strip $band]
        }

        # A chain never ends on a synchronizer stage: the last flop that is
        # none moves to the end.  Swapping the last two alone loops when
        # both are stages.
        set last [expr {[llength $order] - 1}]
        while {$last >= 0 && [string match $scan(no_chain_end) [[lindex $order $last] getName]]} {
            incr last -1
        }
        if {$last < 0} {
            puts "Error: every flop of the chain from [lindex $ports [expr {2 * $index}]] is a synchronizer stage"
            exit 1
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        lappend chains [lindex $ports [expr {2 * $index}]] [lindex $ports [expr {2 * $index + 1}]] $order
    }
}

# ===========================================================================
# Stitch
# ===========================================================================
set report [open $out_dir/reports/scan_stitch.rpt w]
puts $report [format "%-12s %-12s %8s %12s  %s" scan_in scan_out flops length_um last]
foreach {in_port out_port order} $chains {
    set previous [[port_bterm $in_port] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block $in_port]
        [port_bterm $in_port] connect $previous
    }
    foreach inst $order {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [output_net $inst]
    }

    # The scan output leaves its tie for the chain's last flop
    set out_bterm [port_bterm $out_port]
    set tied [$out_bterm getNet]
    $out_bterm disconnect
    remove_unloaded $tied
    $out_bterm connect $previous

    set length 0
    for {set index 1} {$index < [llength $order]} {incr index} {
        lassign [[lindex $order [expr {$index - 1}]] getLocation] x0 y0
        lassign [[lindex $order $index] getLocation] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    puts $report [format "%-12s %-12s %8d %12.0f  %s" $in_port $out_port [llength $order] \
        [expr {double($length) / $dbu}] [[lindex $order end] getName]]
}
close $report

# A level may buffer its ports here, so that its placed views carry the
# buffers that the clock tree stage would add later
if {[info exists place(port_buffers)] && $place(port_buffers) eq "stitch"} {
    buffer_ports -inputs -outputs
}

# Scan data changed, so the new scan nets get their repair
estimate_parasitics -placement
repair_design

check_constraints scan_stitch
check_supplies scan_stitch pins
save_stage scan_stitch
check_margin scan_stitch
