# ---------------------------------------------------------------------------
# floorplan.tcl
# Outline, rows, tracks, macros and pins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# Netlist
foreach lef [concat $tech(tech_lef) $tech(cell_lef) $tech(macro_lef)] { read_lef $lef }
foreach lib $tech(lib,slow) { read_liberty $lib }
read_verilog $::env(FLOW_IN)
link_design $design(top)
read_constraints $sdc(free_ports)

# ===========================================================================
# Outline
# ===========================================================================
# Utilization counts the synthesized standard cells and SRAMs only.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite [lindex $tech(site) 0]]
    if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set std_area    [cell_area std]
set macro_area  [cell_area macro]
set core_area   [expr {($std_area + $macro_area) / $floorplan(utilization)}]

set rows        [expr {int(($floorplan(die_height) - 2 * $floorplan(margin_y)) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites       [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2 * $floorplan(margin_x)}]
set die_height  [expr {$core_height + 2 * $floorplan(margin_y)}]

initialize_floorplan -site [lindex $tech(site) 0] \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $floorplan(margin_x) $floorplan(margin_y) \
                     [expr {$floorplan(margin_x) + $core_width}] [expr {$floorplan(margin_y) + $core_height}]]
source [file join [file dirname $::env(FLOW_TECH)] tracks.tcl]
set signal_layers $tech($design(top),signal_layers)
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]

# ===========================================================================
# Macros and pins of the level
# ===========================================================================
source [file join [file dirname $::env(FLOW_SETTINGS)] floorplan.tcl]

# Rows stay out of the macros' keep-out ring
cut_rows -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)
check_macros $floorplan(macro_orients)

# ===========================================================================
# Report and checkpoint
# ===========================================================================
set report [open $out_dir/reports/floorplan.area.rpt w]
puts $report [format "%-24s %.1f" std_cell_area_um2 $std_area]
puts $report [format "%-24s %.1f" sram_area_um2 $macro_area]
puts $report [format "%-24s %.2f x %.2f" die_um $die_width $die_height]
puts $report [format "%-24s %.2f x %.2f" core_um $core_width $core_height]
puts $report [format "%-24s %.1f" utilization_pct \
    [expr {100 * ($std_area + $macro_area) / ($core_width * $core_height)}]]
close $report

save_stage floorplan
check_margin floorplan registers
