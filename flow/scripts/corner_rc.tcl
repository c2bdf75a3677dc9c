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
