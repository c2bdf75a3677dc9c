# ---------------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement and repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
open_stage
check_constraints global_place

global_placement -timing_driven -routability_driven -density $place(density) \
    -pad_left $place(padding) -pad_right $place(padding)

# Slew, load and fan-out, which also builds the reset and scan enable trees
estimate_parasitics -placement
repair_design
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $out_dir/reports/global_place.drv.rpt

# Setup repair with ideal clocks, so that the tree starts from met paths
repair_timing -setup

check_macros $floorplan(macro_orients)
check_supplies global_place pins
save_stage global_place
check_margin global_place
