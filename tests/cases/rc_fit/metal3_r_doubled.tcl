# ---------------------------------------------------------------------------
# metal3_r_doubled.tcl
# The engine's layer values with Metal3 resistance doubled
# ---------------------------------------------------------------------------
# Read in place of the platform's file, with no level file after it, it
# gives the platform's values and then the engine's fitted ones, Metal3's
# resistance doubled.  It must make the RC fit fail on Metal3 resistance.

rename set_layer_rc platform_set_layer_rc
proc set_layer_rc {args} {
    set at [lsearch -exact $args -resistance]
    if {[lsearch -exact $args Metal3] >= 0 && $at >= 0} {
        lset args [incr at] [expr {2.0 * [lindex $args $at]}]
    }
    platform_set_layer_rc {*}$args
}

source [lindex $::tech(set_rc) 0]
source flow/stripe_engine/layer_rc.tcl

rename set_layer_rc {}
rename platform_set_layer_rc set_layer_rc
