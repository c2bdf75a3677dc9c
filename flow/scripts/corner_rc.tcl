# ---------------------------------------------------------------------------
# corner_rc.tcl
# Wire parasitics of each corner, as sign-off derives them
# ---------------------------------------------------------------------------
# Sign-off extracts the layout once with OpenRCX's nominal rules and the
# kit's cut resistance, then times the slow corner at 1.12 and the fast one
# at 0.88 times that capacitance, with the resistance unchanged.  Layer
# values and extracted SPEF files are scaled alike here, so that a script
# times a corner at the parasitics that sign-off gives it.

set rc_scale(slow)    1.12
set rc_scale(typical) 1.00
set rc_scale(fast)    0.88

# Corners that the layer values are set for, as {corner scale}.  An empty
# corner name sets the only corner of a single-corner session.
set rc_corners [list {} $rc_scale(slow)]

proc rc_corners {corners} {
    global rc_scale rc_corners
    set rc_corners {}
    foreach corner $corners {
        if {![info exists rc_scale($corner)]} {
            error "no wire capacitance scale for corner $corner"
        }
        lappend rc_corners $corner $rc_scale($corner)
    }
}

proc rc_single_corner {corner} {
    global rc_scale rc_corners
    if {![info exists rc_scale($corner)]} {
        error "no wire capacitance scale for corner $corner"
    }
    set rc_corners [list {} $rc_scale($corner)]
}

# One set_layer_rc or set_wire_rc for each corner, capacitance scaled
proc corner_rc_call {command arguments} {
    global rc_corners
    if {"-corner" in $arguments} {
        error "$command $arguments names a corner, which the corner scaling sets"
    }
    foreach {corner scale} $rc_corners {
        set scaled {}
        set next_is_capacitance 0
        foreach argument $arguments {
            if {$next_is_capacitance} {
                set argument [expr {$argument * $scale}]
                set next_is_capacitance 0
            } elseif {$argument in {-capacitance -h_capacitance -v_capacitance}} {
                set next_is_capacitance 1
            }
            lappend scaled $argument
        }
        if {$corner ne ""} { lappend scaled -corner $corner }
        ::nominal_$command {*}$scaled
    }
}

# Sources a file of nominal layer and wire values at every corner
proc source_corner_rc {file} {
    foreach command {set_layer_rc set_wire_rc} {
        rename ::$command ::nominal_$command
        proc ::$command {args} "corner_rc_call $command \$args"
    }
    set status [catch {uplevel #0 [list source $file]} message]
    foreach command {set_layer_rc set_wire_rc} {
        rename ::$command {}
        rename ::nominal_$command ::$command
    }
    if {$status} { error $message }
}

# $spef with every capacitance scaled, through its unit line
proc scale_spef {nominal spef scale} {
    set in  [open $nominal r]
    set out [open $spef.new w]
    set scaled 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $out "*C_UNIT [format %g $scale] PF"
            set scaled 1
            break
        }
        puts $out $line
    }
    if {$scaled} { fcopy $in $out }
    close $in
    close $out
    if {!$scaled} {
        file delete $spef.new
        error "$nominal has no unit line *C_UNIT 1 PF"
    }
    file rename -force $spef.new $spef
}

# ===========================================================================
# Clock nets in global-route estimates
# ===========================================================================
# The layer values are fitted on signal nets.  Extraction gives the clock
# nets less capacitance a micron (the trunk has the tree's wider spacing,
# and the tree is routed ahead of the logic), so the global-route estimate
# prices them at the layer values times the level's own fitted
# clock_c_factor (layer_rc.tcl), read over the signal estimate as SPEF.

# Sources layer files with every corner's scale times factor
proc source_scaled_rc {files factor} {
    global rc_corners
    set nominal $rc_corners
    set rc_corners {}
    foreach {corner scale} $nominal { lappend rc_corners $corner [expr {$scale * $factor}] }
    set status [catch { foreach file $files { source_corner_rc $file } } message]
    set rc_corners $nominal
    if {$status} { error $message }
}

# Copies a SPEF file with the D_NET sections of the listed nets alone
proc filter_spef {in out nets} {
    set wanted [dict create]
    foreach net $nets { dict set wanted $net 1 }
    set names [dict create]
    set input  [open $in r]
    set output [open $out w]
    set section head
    set kept 0
    while {[gets $input line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set key [lindex $line 1]
            set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
            set section [expr {[dict exists $wanted [string map {\\ ""} $name]] ? "kept" : "skipped"}]
            if {$section eq "kept"} { incr kept }
        } elseif {$section eq "head" && [string match {\*NAME_MAP*} $line]} {
            set section map
        } elseif {$section eq "map"} {
            if {[regexp {^(\*[0-9]+)\s+(\S+)} $line -> key name]} {
                dict set names $key $name
            } elseif {[string trim $line] ne ""} {
                set section head
            }
        }
        if {$section ne "skipped"} { puts $output $line }
    }
    close $input
    close $output
    return $kept
}

# Global-route estimate of every net at every corner.  set_values is a
# command that takes a scale and a factor on the capacitance and sets one
# set of wire values for all corners.  Estimates from global routes price
# wires by the full guides once a corner has values of its own, about a
# fifth above extraction, so each corner's estimate is made with values
# common to all corners and read back to its corner as SPEF.  The first
# corner's values stay in force, also for the nets that later repairs
# estimate again.
proc estimate_global_routes {set_values work} {
    global rc_corners clock_c_factor
    if {![info exists clock_c_factor]} {
        error "no clock_c_factor: the level's layer_rc.tcl must give one"
    }
    set clock_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && [llength [$net getGuides]]} { lappend clock_nets [$net getName] }
    }
    set corners $rc_corners
    set reads {}
    foreach {corner scale} [concat [lrange $corners 2 end] [lrange $corners 0 1]] {
        set name [expr {$corner eq "" ? "single" : $corner}]
        if {[llength $clock_nets]} {
            {*}$set_values $scale $clock_c_factor
            set written [estimate_to_spef $work/clock_estimate_$name]
            set kept [filter_spef $written $work/clock_estimate_${name}_nets.spef $clock_nets]
            if {$kept != [llength $clock_nets]} {
                error "[llength $clock_nets] routed clock nets, $kept of them in $written"
            }
            lappend reads $corner $work/clock_estimate_${name}_nets.spef
        }
        {*}$set_values $scale 1.0
        if {$corner ne [lindex $corners 0]} {
            set reads [linsert $reads 0 $corner [estimate_to_spef $work/route_estimate_$name]]
        }
    }
    estimate_parasitics -global_routing
    foreach {corner file} $reads {
        if {$corner eq ""} {
            read_spef $file
        } else {
            read_spef -corner $corner $file
        }
    }
    foreach file [glob -nocomplain $work/route_estimate_*.spef $work/clock_estimate_*.spef] { file delete $file }
}

# One estimate from the global routes, written as SPEF; the file of the
# first scene, all scenes having the same values
proc estimate_to_spef {stem} {
    foreach file [glob -nocomplain $stem.spef ${stem}_*.spef] { file delete $file }
    estimate_parasitics -global_routing -spef_file $stem.spef
    set written [lsort [glob -nocomplain $stem.spef ${stem}_*.spef]]
    if {![llength $written]} { error "the estimate wrote no $stem.spef" }
    lindex $written 0
}
