# ---------------------------------------------------------------------------
# clock_factor_halved.tcl
# Engine layer values with half its clock factor
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. .. flow stripe_engine layer_rc.tcl]
set clock_c_factor [expr {$clock_c_factor / 2.0}]
