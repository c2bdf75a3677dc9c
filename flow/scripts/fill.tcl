# ---------------------------------------------------------------------------
# fill.tcl
# Fill cells on the routed layout, netlist and timing
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners
set placed_area [cell_area]

# Plain fill only: decap cells break the kit's Metal1 spacing rule
filler_placement $tech(fill_cells)
global_connect
check_placement -verbose -report_file_name $out_dir/reports/fill.check.rpt
check_macros $floorplan(macro_orients)
check_supplies fill

save_stage fill
write_verilog -remove_cells $tech(fill_cells) $out_dir/fill.v

# Fill leaves the wires alone, so the routed margins hold again
extract_routed fill
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $out_dir/reports/fill.drv.rpt
report_design_area > $out_dir/reports/fill.area.rpt
check_clock_tree fill
check_margin fill
check_hold fill

# The margin check above counts fill cells into the cell area
set summary [open $out_dir/reports/fill.summary.rpt a]
puts $summary [format "%-24s %.1f" cell_area_no_fill_um2 $placed_area]
close $summary
