# ---------------------------------------------------------------------------
# moved_cell.tcl
# Metal-only ECO whose route also moves one tie cell
# ---------------------------------------------------------------------------

# The stage's own check must find the moved cell and fail
rename detailed_route route_in_place
proc detailed_route {args} {
    set result [route_in_place {*}$args]
    set inst [[ord::get_db_block] findInst spare_c000_tielo_0]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 480}] $y
    $inst setPlacementStatus FIRM
    return $result
}

source [file join [file dirname [info script]] .. .. .. flow scripts metal_eco.tcl]
