# ---------------------------------------------------------------------------
# cts.tcl
# Clock tree, then setup and hold repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners 0

# A buffer at every switching port, which sign-off asks for, unless the
# stitch put them in
if {![info exists place(port_buffers)] || $place(port_buffers) ne "stitch"} {
    buffer_ports -inputs -outputs
    detailed_placement
}

# ===========================================================================
# Clock tree
# ===========================================================================
set clock_buffers [lsearch -all -inline -regexp $tech(clock_cells) {_(buf|inv)_}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $cts(root_buffer) \
    -sink_clustering_size $cts(leaf_fanout) -max_skew $cts(max_skew)
hold_spares 1

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints $sdc(free_ports)
set_propagated_clock [all_clocks]
detailed_placement

# ===========================================================================
# Repair
# ===========================================================================
estimate_parasitics -placement
repair_design
# Port buffers stay: sign-off asks for one at every switching port
repair_timing -setup -skip_buffer_removal

# Delay cells are freed for hold repair alone
set before {}
foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
unset_dont_use $tech(hold_cells)
repair_timing -hold -hold_margin $cts(hold_margin)
set_dont_use $tech(hold_cells)
detailed_placement

# Cells that hold repair added, against all standard-cell area
set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr hold_count
}
set hold_share [expr {$hold_area / [cell_area]}]

# ===========================================================================
# Checks and reports
# ===========================================================================
check_macros $floorplan(macro_orients)
check_supplies cts
check_placement -verbose -report_file_name $out_dir/reports/cts.check.rpt

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/cts.drv.rpt
report_design_area > $out_dir/reports/cts.area.rpt
check_clock_tree cts

set report [open $out_dir/reports/cts.hold.rpt w]
puts $report [format "%-24s %d" hold_cells $hold_count]
puts $report [format "%-24s %.1f" hold_area_um2 $hold_area]
puts $report [format "%-24s %.2f" hold_share_pct [expr {100 * $hold_share}]]
close $report

save_stage cts
check_margin cts
check_hold cts
if {$hold_share > $cts(max_hold_share)} {
    puts "Error: hold cells take [format %.1f [expr {100 * $hold_share}]]% of cell area, over [expr {100 * $cts(max_hold_share)}]%"
    exit 1
}
