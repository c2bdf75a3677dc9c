# ---------------------------------------------------------------------------
# views.tcl
# Abstract LEF and one corner's timing model
# ---------------------------------------------------------------------------
# One corner a session: with several loaded, a fast view takes the slow
# clock-to-output.  FLOW_CORNER names it, and FLOW_SDC is the functional
# SDC without its driving cells, which would be counted into every arc.
# A routed input (FLOW_ROUTED=1) is timed with its tree and extracted
# wires; a placed one with ideal clocks and placement estimates.

source [file join [file dirname [info script]] common.tcl]
set corner $::env(FLOW_CORNER)
set routed [expr {[info exists ::env(FLOW_ROUTED)] && $::env(FLOW_ROUTED)}]
file mkdir $out_dir/views

# Wire capacitance of each corner against the extraction rules.  The
# platform's rules are nominal only, and sign-off times the slow corner at
# 1.12 and the fast one at 0.88 times their capacitance, so the model and
# the corner's SPEF are scaled alike.
set rc_scale(slow)    1.12
set rc_scale(typical) 1.00
set rc_scale(fast)    0.88
if {![info exists rc_scale($corner)]} {
    puts "Error: no wire capacitance scale for corner $corner"
    exit 1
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
        puts "Error: $nominal has no unit line *C_UNIT 1 PF"
        exit 1
    }
    file rename -force $spef.new $spef
}

foreach lib $tech(lib,$corner) { read_liberty $lib }
read_db $::env(FLOW_IN)
set ::clock_tree_built $routed
read_constraints
if {$routed} {
    set_propagated_clock [all_clocks]

    # Cuts carry the kit's LEF resistance (set_cut_rc), as in sign-off
    extract_parasitics -ext_model_file [lindex $tech(rcx_rules) 0]
    set spef $out_dir/views/$design(top)_$corner.spef
    write_spef $spef.nominal
    scale_spef $spef.nominal $spef $rc_scale($corner)
    file delete $spef.nominal
    read_spef $spef
} else {
    estimate_parasitics -placement
}

if {[info exists ::env(FLOW_LEF)] && $::env(FLOW_LEF)} {
    write_abstract_lef -bloat_occupied_layers $out_dir/views/$design(top).lef
}
write_timing_model -library_name $design(top)_$corner -cell_name $design(top) \
    $out_dir/views/$design(top)_$corner.lib
