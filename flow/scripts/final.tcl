# ---------------------------------------------------------------------------
# final.tcl
# Fill cells, final database, netlist and timing
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners
set placed_area [cell_area]

# Plain fill only: decap cells break the kit's Metal1 spacing rule
filler_placement $tech(fill_cells)
global_connect
check_placement -verbose -report_file_name $out_dir/reports/final.check.rpt
check_macros $floorplan(macro_orients)
check_supplies final

save_stage final
write_verilog -remove_cells $tech(fill_cells) $out_dir/final.v

# Fill leaves the wires alone, so the routed margins hold again
extract_routed final
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $out_dir/reports/final.drv.rpt
report_design_area > $out_dir/reports/final.area.rpt
check_clock_tree final
check_margin final
check_hold final

# The margin check above counts fill cells into the cell area
set summary [open $out_dir/reports/final.summary.rpt a]
puts $summary [format "%-24s %.1f" cell_area_no_fill_um2 $placed_area]
close $summary
