# ---------------------------------------------------------------------------
# metal3_doubled.tcl
# Platform layer values with Metal3 capacitance doubled
# ---------------------------------------------------------------------------
# Read in place of the platform's file, it must make the RC fit fail on
# Metal3 capacitance, which passes with the platform's own value.

rename set_layer_rc platform_set_layer_rc
proc set_layer_rc {args} {
    set at [lsearch -exact $args -capacitance]
    if {[lsearch -exact $args Metal3] >= 0 && $at >= 0} {
        lset args [incr at] [expr {2.0 * [lindex $args $at]}]
    }
    platform_set_layer_rc {*}$args
}

source [lindex $::tech(set_rc) 0]

rename set_layer_rc {}
rename platform_set_layer_rc set_layer_rc
