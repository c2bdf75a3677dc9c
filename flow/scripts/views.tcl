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

# Capacitance of the corner as sign-off derives it (corner_rc.tcl), in the
# estimate and in the scaled SPEF alike
rc_single_corner $corner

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
