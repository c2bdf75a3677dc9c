# ---------------------------------------------------------------------------
# detail_place.tcl
# Legal placement and the placed timing report
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
open_stage

set_placement_padding -global -left $place(padding) -right $place(padding)
detailed_placement
optimize_mirroring

# Legalizing the repair's new cells moves them off the spots that the
# repair timed, so setup is repaired once more on legal positions
estimate_parasitics -placement
# Port buffers from the stitch stay, as sign-off asks for one at every port
repair_timing -setup -skip_buffer_removal
detailed_placement
check_macros $floorplan(macro_orients)
check_supplies detail_place
check_placement -verbose -report_file_name $out_dir/reports/detail_place.check.rpt

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $out_dir/reports/detail_place.drv.rpt
report_design_area > $out_dir/reports/detail_place.area.rpt

save_stage detail_place
check_margin detail_place
