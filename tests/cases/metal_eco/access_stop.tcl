# ---------------------------------------------------------------------------
# access_stop.tcl
# Metal-only ECO whose first route stops on DRT-1231
# ---------------------------------------------------------------------------

# The first detailed route stops as the router does on a pin without an
# access point, naming a net that the change does not touch.  The stage
# must destroy that net's wire too and route once more.
rename detailed_route route_after_stop
set access_stopped 0
proc detailed_route {args} {
    if {!$::access_stopped} {
        set ::access_stopped 1
        utl::error DRT 1231 "Pin u_output_stage.frame_done\$_DFF_PN0_/SCD of net u_splat_accum.frame_done has no access point."
    }
    return [route_after_stop {*}$args]
}

source [file join [file dirname [info script]] .. .. .. flow scripts metal_eco.tcl]
