# ---------------------------------------------------------------------------
# picture.tcl
# Placed layout picture from the DEF
# ---------------------------------------------------------------------------

foreach lef $::env(FLOW_LEF) { read_lef $lef }
read_def $::env(FLOW_IN)

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# Cells and macros only: the supply grid would hide them
save_image -resolution [expr {double([$die dx]) / $dbu / 2400}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(FLOW_OUT)
