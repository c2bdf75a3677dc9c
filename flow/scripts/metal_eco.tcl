# ---------------------------------------------------------------------------
# metal_eco.tcl
# Gate change on spare cells, in wires and vias only
# ---------------------------------------------------------------------------

# ===========================================================================
# Output folder
# ===========================================================================
# The stage writes a database of its own and never one that the flow or the
# hand-off reads, so it refuses an output folder inside a level's build
# folder (one that holds a final database) or the hand-off.  This is checked
# before the shared set-up creates the folder.
proc real_path {path} {
    set path [file normalize $path]
    while {[file type $path] eq "link"} {
        set path [file normalize [file join [file dirname $path] [file readlink $path]]]
    }
    return $path
}

proc resolved {path} {
    set parts {}
    set path [file normalize $path]
    while {![file exists $path] && [file dirname $path] ne $path} {
        set parts [linsert $parts 0 [file tail $path]]
        set path [file dirname $path]
    }
    return [file join [real_path $path] {*}$parts]
}

set root [file normalize [file join [file dirname [info script]] .. ..]]
set protected [list [file join $root build handoff]]
foreach database [glob -nocomplain [file join $root build * final.odb]] {
    lappend protected [file dirname $database]
}
set out_real [resolved $::env(FLOW_OUT)]
foreach folder $protected {
    set folder_real [resolved $folder]
    if {$out_real eq $folder_real || [string first "$folder_real/" "$out_real/"] == 0} {
        puts "Error: metal ECO refused: output folder $::env(FLOW_OUT) lies in $folder, which holds a\
              signed database or the hand-off; give the ECO a folder of its own"
        exit 1
    }
}

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners
set_thread_count $route(threads)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc refuse {message} {
    puts "Error: metal ECO refused: $message"
    exit 1
}

foreach key {kinds reach} {
    if {![info exists spares($key)]} { refuse "the settings give no spares($key)" }
}

# ===========================================================================
# Change file
# ===========================================================================
# One statement a line, '#' starts a comment:
#   cell NAME KIND PIN=NET ...   a new cell on a spare of KIND
#   move INSTANCE/PIN NET        an existing input pin onto another net
# NET is a net of the database, @INSTANCE/PIN for the net on that pin in
# the database, or a new net that one new cell drives.
set change_file $::env(FLOW_CHANGE)
if {![file readable $change_file]} { refuse "no change file $change_file" }

set cells {}
set moves {}
set line_number 0
set handle [open $change_file]
foreach line [split [read $handle] "\n"] {
    incr line_number
    set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
    if {![llength $words]} continue
    set where "$change_file:$line_number"
    switch -- [lindex $words 0] {
        cell {
            if {[llength $words] < 4} { refuse "$where: a cell needs a name, a kind and its pins" }
            lassign $words - name kind
            if {[dict exists $cells $name]} { refuse "$where: cell $name is given twice" }
            set pins {}
            foreach word [lrange $words 3 end] {
                if {![regexp {^([^=]+)=(.+)$} $word -> pin net]} { refuse "$where: '$word' is not PIN=NET" }
                if {[dict exists $pins $pin]} { refuse "$where: pin $pin of cell $name is given twice" }
                dict set pins $pin $net
            }
            dict set cells $name [dict create kind $kind pins $pins line $where]
        }
        move {
            if {[llength $words] != 3} { refuse "$where: a move needs INSTANCE/PIN and a net" }
            lappend moves [list [lindex $words 1] [lindex $words 2] $where]
        }
        default { refuse "$where: '[lindex $words 0]' is neither cell nor move" }
    }
}
close $handle
if {![dict size $cells] && ![llength $moves]} { refuse "$change_file holds no change" }

# ===========================================================================
# Checks of the change
# ===========================================================================
proc find_iterm {reference where} {
    set block [ord::get_db_block]
    set slash [string last / $reference]
    if {$slash < 1} { refuse "$where: '$reference' is not INSTANCE/PIN" }
    set inst [$block findInst [string range $reference 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { refuse "$where: no instance [string range $reference 0 [expr {$slash - 1}]]" }
    set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { refuse "$where: no pin $reference" }
    return $iterm
}

# Net references to {existing NAME} or {new NAME}
proc resolve_net {reference where} {
    set block [ord::get_db_block]
    if {[string index $reference 0] eq "@"} {
        set net [[find_iterm [string range $reference 1 end] $where] getNet]
        if {$net eq "NULL"} { refuse "$where: pin [string range $reference 1 end] is on no net" }
        return [list existing [$net getName]]
    }
    if {[$block findNet $reference] ne "NULL"} { return [list existing $reference] }
    return [list new $reference]
}

# Master of each kind, and the signal pins of a master by direction
foreach {kind entry} $spares(kinds) {
    set master [[ord::get_db] findMaster [lindex $entry 0]]
    if {$master eq "NULL"} { refuse "spares(kinds) names [lindex $entry 0], which no library holds" }
    set kind_master($kind) $master
}

proc signal_pins {master direction} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $direction} { lappend names [$mterm getName] }
    }
    return $names
}

# Every new net has one new driver and at least one load
set drivers {}
set loads {}
dict for {name cell} $cells {
    set kind [dict get $cell kind]
    set where [dict get $cell line]
    if {![info exists kind_master($kind)]} {
        refuse "$where: cell $name asks for a spare of kind $kind, which spares(kinds) does not hold\
                (it holds [join [dict keys $spares(kinds)] {, }])"
    }
    set inputs  [signal_pins $kind_master($kind) INPUT]
    set outputs [signal_pins $kind_master($kind) OUTPUT]
    set driven 0
    dict for {pin reference} [dict get $cell pins] {
        set net [resolve_net $reference $where]
        dict set cells $name nets $pin $net
        if {$pin in $outputs} {
            if {[lindex $net 0] ne "new"} {
                refuse "$where: output $pin of cell $name would drive existing net [lindex $net 1]"
            }
            if {[dict exists $drivers [lindex $net 1]]} {
                refuse "$where: new net [lindex $net 1] has two drivers"
            }
            dict set drivers [lindex $net 1] "$name/$pin"
            set driven 1
        } elseif {$pin in $inputs} {
            dict lappend loads [lindex $net 1] "$name/$pin"
        } else {
            refuse "$where: [$kind_master($kind) getName] has no signal pin $pin"
        }
    }
    if {!$driven} { refuse "$where: cell $name drives nothing" }
}

set moved {}
foreach move $moves {
    lassign $move reference target where
    set iterm [find_iterm $reference $where]
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} { refuse "$where: only input pins move, $reference is not one" }
    if {[dict exists $moved $reference]} { refuse "$where: $reference moves twice" }
    set net [resolve_net $target $where]
    dict set moved $reference [list $iterm $net]
    dict lappend loads [lindex $net 1] $reference
}

dict for {net driver} $drivers {
    if {![dict exists $loads $net]} { refuse "new net $net, driven by $driver, has no load" }
}
dict for {net pins} $loads {
    if {[$block findNet $net] eq "NULL" && ![dict exists $drivers $net]} {
        refuse "new net $net has loads ([join $pins {, }]) and no driver"
    }
}

# ===========================================================================
# Spares
# ===========================================================================
# A spare is free while every output is open
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc pin_point {iterm} {
    box_centre [$iterm getBBox]
}

proc bterm_point {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { return [box_centre $box] }
    }
    return {}
}

set spare_kinds {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_c[0-9]+_(.+)_[0-9]+$} [$inst getName] -> kind]} continue
    if {![info exists kind_master($kind)] || [$inst getMaster] ne $kind_master($kind)} continue
    if {[spare_free $inst]} { dict lappend spare_kinds $kind $inst }
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Points that a cell is wired to once the change is made, one a net.  A new
# net counts by the pins moved onto it and the spares already chosen for
# other cells on it.  A net of the database can be tapped anywhere, so it
# counts by its pin nearest to the new nets' points, or by its driver
# where the cell has no such point yet.
proc wired_points {name} {
    global cells moved chosen block
    set points {}
    set existing {}
    dict for {pin net} [dict get $cells $name nets] {
        lassign $net state net_name
        if {$state eq "existing"} {
            lappend existing $net_name
            continue
        }
        set net_points {}
        dict for {reference entry} $moved {
            if {[lindex $entry 1 1] eq $net_name} { lappend net_points [pin_point [lindex $entry 0]] }
        }
        foreach spare [spares_on $name $net_name] { lappend net_points [box_centre [$spare getBBox]] }
        if {[llength $net_points]} { lappend points [centroid $net_points] }
    }
    set target [expr {[llength $points] ? [centroid $points] : {}}]
    foreach net_name $existing {
        set db_net [$block findNet $net_name]
        set taps {}
        set driver {}
        foreach iterm [$db_net getITerms] {
            if {[dict exists $moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} continue
            lappend taps [pin_point $iterm]
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [pin_point $iterm] }
        }
        foreach bterm [$db_net getBTerms] {
            set point [bterm_point $bterm]
            if {![llength $point]} continue
            lappend taps $point
            if {[$bterm getIoType] eq "INPUT"} { set driver $point }
        }
        foreach spare [spares_on $name $net_name] { lappend taps [box_centre [$spare getBBox]] }
        if {![llength $target]} {
            if {[llength $driver]} { lappend points $driver }
            continue
        }
        set best {}
        foreach tap $taps {
            set distance [expr {abs([lindex $tap 0] - [lindex $target 0]) + abs([lindex $tap 1] - [lindex $target 1])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $tap
                set best_distance $distance
            }
        }
        if {[llength $best]} { lappend points $best }
    }
    return $points
}

# Spares chosen for the other cells on a net
proc spares_on {name net_name} {
    global cells chosen
    set found {}
    dict for {other cell} $cells {
        if {$other eq $name || ![dict exists $chosen $other]} continue
        dict for {other_pin other_net} [dict get $cell nets] {
            if {[lindex $other_net 1] eq $net_name} {
                lappend found [dict get $chosen $other]
                break
            }
        }
    }
    return $found
}

# Cells are mapped in file order, a cell whose nets have no placed pin yet
# after the others, each on the free spare of its kind nearest the centroid
# of its pins within spares(reach)
set chosen {}
set mapping {}
set waiting [dict keys $cells]
while {[llength $waiting]} {
    set still {}
    foreach name $waiting {
        set points [wired_points $name]
        if {![llength $points]} { lappend still $name; continue }
        lassign [centroid $points] x y
        set kind [dict get $cells $name kind]
        set best {}
        set best_distance 0
        foreach inst [expr {[dict exists $spare_kinds $kind] ? [dict get $spare_kinds $kind] : {}}] {
            if {$inst in [dict values $chosen]} continue
            lassign [box_centre [$inst getBBox]] spare_x spare_y
            set distance [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / $dbu}]
            if {$best eq "" || $distance < $best_distance ||
                ($distance == $best_distance && [$inst getName] < [$best getName])} {
                set best $inst
                set best_distance $distance
            }
        }
        set centre [format "(%.2f, %.2f)" [expr {$x / $dbu}] [expr {$y / $dbu}]]
        if {$best eq ""} {
            refuse "[dict get $cells $name line]: no free spare of kind $kind is left for cell $name"
        }
        if {$best_distance > $spares(reach)} {
            refuse "[dict get $cells $name line]: no free spare of kind $kind within $spares(reach) um of\
                    cell $name's pins at $centre um; the nearest, [$best getName], is\
                    [format %.2f $best_distance] um away"
        }
        dict set chosen $name $best
        lappend mapping [list $name $kind [$best getName] $best_distance $centre]
    }
    if {[llength $still] == [llength $waiting]} {
        refuse "cells [join $still {, }] are wired to no placed pin"
    }
    set waiting $still
}

# ===========================================================================
# Start
# ===========================================================================
# Cell records and wire figures of the start, to prove that only wires
# and vias change
proc cell_records {} {
    set records {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set records [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                             [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $records
}

# Every opcode and value of each net's wire, so that a jog moved by a
# track, which keeps length and box, also counts
proc wire_records {} {
    set records {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        set data {}
        if {$wire ne "NULL"} {
            for {set index 0} {$index < [$wire count]} {incr index} {
                lappend data [$wire getOpcode $index] [$wire getData $index]
            }
        }
        dict set records [$net getName] $data
    }
    return $records
}

set start_cells [cell_records]
set start_wires [wire_records]

# Timing of the start on the same extraction as the result
proc timing_figures {} {
    set figures {}
    foreach corner {slow fast} {
        dict set figures setup_$corner [worst_slack -max -corner $corner]
        dict set figures hold_$corner  [worst_slack -min -corner $corner]
    }
    return $figures
}
extract_routed metal_eco_start
set start_timing [timing_figures]

# ===========================================================================
# Edit
# ===========================================================================
set signal_layers $tech($design(top),signal_layers)
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Spares and their tie nets are dont_touch; each object is freed for the
# edit and held again after routing
set released {}
proc release {object} {
    global released
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend released $object
    }
}

set changed {}
proc net_for {state name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}

proc rewire {iterm state name} {
    global changed
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        release $old
        $iterm disconnect
        dict set changed [$old getName] 1
    }
    set net [net_for $state $name]
    release $net
    $iterm connect $net
    dict set changed $name 1
}

set cut_ties {}
foreach entry $mapping {
    lassign $entry name kind spare
    set inst [$block findInst $spare]
    release $inst
    dict for {pin net} [dict get $cells $name nets] {
        set old [[$inst findITerm $pin] getNet]
        if {$old ne "NULL"} { lappend cut_ties "$spare/$pin" [$old getName] }
        rewire [$inst findITerm $pin] {*}$net
    }
}
dict for {reference entry} $moved {
    lassign $entry iterm net
    set old [$iterm getNet]
    lappend moved_pins $reference [expr {$old eq "NULL" ? "-" : [$old getName]}] [lindex $net 1]
    rewire $iterm {*}$net
}

# One driver on every changed net that has pins.  A net of the start that
# the change leaves without a load keeps its driver, whose logic is dead.
proc net_drivers {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { incr count }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr count }
    }
    return $count
}
set faults 0
set unloaded {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set count [net_drivers $net]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins == 0} continue
    if {$count != 1} {
        puts "Error: net $name has $count drivers after the change"
        incr faults
    } elseif {$pins == 1} {
        lappend unloaded $name
    }
}
fail_on $faults "nets badly driven after the change"

# Wires of changed nets are destroyed, so that the router draws them anew
proc destroy_wires {names} {
    foreach name $names {
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
destroy_wires [dict keys $changed]
global_route -end_incremental

# ===========================================================================
# Detailed route
# ===========================================================================
# FLOW_ROUTE_OPTIONS holds the router's own options that keep it from
# adding cells, such as antenna repeaters.  A route that stops on DRT-1231
# (a pin with no access) names nets that the change did not touch; their
# wires are destroyed as well and the route is run once more.
set route_options [expr {[info exists ::env(FLOW_ROUTE_OPTIONS)] ? $::env(FLOW_ROUTE_OPTIONS) : {}}]

proc route_changes {report} {
    global route_options
    utl::teeStringBegin
    set status [catch {detailed_route -output_drc $report -verbose 1 {*}$route_options} message]
    set text [utl::teeStringEnd]
    return [list $status $message $text]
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

set drc_report $out_dir/reports/metal_eco.drc.rpt
set access_nets {}
lassign [route_changes $drc_report] status message text
if {$status} {
    if {![string match *DRT-1231* "$message $text"]} {
        puts "Error: detailed routing stopped: $message"
        exit 1
    }
    foreach line [split $text "\n"] {
        if {![string match *DRT-1231* $line]} continue
        foreach word [regexp -all -inline {[^\s,;:'"()]+} $line] {
            set net [$block findNet $word]
            if {$net ne "NULL" && $word ni $access_nets} { lappend access_nets $word }
        }
    }
    if {![llength $access_nets]} {
        puts "Error: detailed routing stopped on DRT-1231 and names no net of the design"
        exit 1
    }
    puts "Routing again after DRT-1231 with the wires of [llength $access_nets] more nets destroyed"
    global_route -start_incremental
    destroy_wires $access_nets
    global_route -end_incremental
    lassign [route_changes $drc_report] status message text
    if {$status} {
        puts "Error: detailed routing stopped again: $message"
        exit 1
    }
}
set markers  [router_markers $drc_report]
set antennas [check_antennas -report_file $out_dir/reports/metal_eco.antenna.rpt]

foreach object $released { $object setDoNotTouch 1 }

# ===========================================================================
# Frozen base layers
# ===========================================================================
set end_cells [cell_records]
set cell_faults {}
dict for {name record} $start_cells {
    if {![dict exists $end_cells $name]} {
        lappend cell_faults "$name removed"
    } elseif {[dict get $end_cells $name] ne $record} {
        lappend cell_faults "$name changed from {$record} to {[dict get $end_cells $name]}"
    }
}
dict for {name record} $end_cells {
    if {![dict exists $start_cells $name]} { lappend cell_faults "$name added ([lindex $record 0])" }
}

set end_wires [wire_records]
set rerouted {}
set router_moved {}
dict for {name record} $end_wires {
    if {[dict exists $start_wires $name] && [dict get $start_wires $name] eq $record} continue
    lappend rerouted $name
    if {![dict exists $changed $name] && $name ni $access_nets} { lappend router_moved $name }
}
dict for {name record} $start_wires {
    if {![dict exists $end_wires $name]} { lappend rerouted $name }
}

# ===========================================================================
# Result
# ===========================================================================
save_stage final
write_verilog -remove_cells $tech(fill_cells) $out_dir/final.v
extract_routed final
set end_timing [timing_figures]

set report [open $out_dir/reports/metal_eco.rpt w]
puts $report "Metal-only ECO of $design(top)"
puts $report ""
puts $report [format "%-20s %s" start $::env(FLOW_IN)]
puts $report [format "%-20s %s" change $change_file]
puts $report [format "%-20s %.1f" reach_um $spares(reach)]
puts $report ""
puts $report "Spares used"
puts $report [format "  %-20s %-6s %-28s %12s  %s" cell kind spare distance_um centroid_um]
foreach entry $mapping {
    lassign $entry name kind spare distance centre
    puts $report [format "  %-20s %-6s %-28s %12.2f  %s" $name $kind $spare $distance $centre]
}
puts $report ""
puts $report "Tie connections cut"
foreach {pin net} $cut_ties { puts $report [format "  %-36s %s" $pin $net] }
if {[info exists moved_pins]} {
    puts $report ""
    puts $report "Pins moved"
    foreach {pin from to} $moved_pins { puts $report [format "  %-48s %s -> %s" $pin $from $to] }
}
puts $report ""
puts $report "Timing on the flow's extraction, both modes with the test ports free"
puts $report [format "  %-16s %10s %10s" figure start result]
foreach key {setup_slow setup_fast hold_slow hold_fast} {
    puts $report [format "  %-16s %10.3f %10.3f" ${key}_ns [dict get $start_timing $key] [dict get $end_timing $key]]
}
puts $report ""
puts $report [format "%-20s %d" spares_used [llength $mapping]]
puts $report [format "%-20s %d" pins_moved [dict size $moved]]
puts $report [format "%-20s %d" nets_changed [dict size $changed]]
puts $report [format "%-20s %d" nets_unloaded [llength $unloaded]]
puts $report [format "%-20s %d" nets_rerouted [llength $rerouted]]
puts $report [format "%-20s %d" nets_router_moved [llength $router_moved]]
puts $report [format "%-20s %d" access_retries [llength $access_nets]]
puts $report [format "%-20s %d" cells_changed [llength $cell_faults]]
puts $report [format "%-20s %d" router_markers $markers]
puts $report [format "%-20s %d" antenna_violations $antennas]
puts $report ""
puts $report "Nets changed"
foreach name [lsort [dict keys $changed]] { puts $report "  $name" }
if {[llength $unloaded]} {
    puts $report ""
    puts $report "Nets left with their driver alone (tie nets and dead logic)"
    foreach name [lsort $unloaded] { puts $report "  $name" }
}
if {[llength $access_nets]} {
    puts $report ""
    puts $report "Nets routed again after DRT-1231"
    foreach name $access_nets { puts $report "  $name" }
}
if {[llength $router_moved]} {
    puts $report ""
    puts $report "Nets whose wires the router moved"
    foreach name [lsort $router_moved] { puts $report "  $name" }
}
foreach fault $cell_faults { puts $report "Error: cell $fault" }
close $report

# ===========================================================================
# Checks
# ===========================================================================
foreach fault $cell_faults { puts "Error: cell $fault" }
fail_on [llength $cell_faults] "cells added, removed, moved or changed; only wires and vias may change"
fail_on $markers "routing rule violations, see $drc_report"
fail_on $antennas "antenna violations, see $out_dir/reports/metal_eco.antenna.rpt"
set misses 0
foreach key {setup_slow setup_fast hold_slow hold_fast} {
    if {[dict get $end_timing $key] < 0} {
        puts "Error: $key slack [format %.3f [dict get $end_timing $key]] ns after the change"
        incr misses
    }
}
fail_on $misses "timing misses after the change"
