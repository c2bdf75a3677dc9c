# ---------------------------------------------------------------------------
# hold_share.tcl
# Hold repair cells against standard-cell area
# ---------------------------------------------------------------------------
# CHECK_DB is the placed or routed database, CHECK_REPORT the report,
# CHECK_LIMIT the largest share, CHECK_HOLD_NAMES the instance names that
# hold repair gives (regular expressions) and CHECK_HOLD_CELLS the delay
# cells (glob patterns), which appear only as hold fixes whatever their name.

foreach variable {CHECK_DB CHECK_REPORT CHECK_LIMIT CHECK_HOLD_NAMES CHECK_HOLD_CELLS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "Error: $variable is not set"
        exit 1
    }
}
if {![file exists $::env(CHECK_DB)]} {
    puts "Error: no database $::env(CHECK_DB)"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "Error: $::env(CHECK_DB) holds no block"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ===========================================================================
# Cells by kind
# ===========================================================================
# Macros and physical-only cells (fill, decap, taps, diodes, end caps) are
# left out of the standard-cell area, so the share is never flattered.
# Repair also turns buffers of other names into delay cells, so delay cells
# count by their cell as well as by their name.
proc is_logic_cell {master} {
    if {[$master isBlock] || [$master isPad] || [$master isFiller] || [$master isEndCap]} {
        return 0
    }
    expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_FEEDTHRU}}
}

proc is_hold_cell {inst} {
    foreach pattern $::env(CHECK_HOLD_CELLS) {
        if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
    }
    set name [lindex [split [$inst getName] /] end]
    foreach pattern $::env(CHECK_HOLD_NAMES) {
        if {[regexp -- $pattern $name]} { return 1 }
    }
    return 0
}

set cell_count 0
set cell_area  0.0
set hold_count 0
set hold_area  0.0
set hold_by_master {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[is_hold_cell $inst]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_by_master [$master getName]
    }
}
if {$cell_count == 0 || $cell_area <= 0} {
    puts "Error: no standard cell in $::env(CHECK_DB)"
    exit 1
}

# ===========================================================================
# Report
# ===========================================================================
set share  [expr {$hold_area / $cell_area}]
set limit  $::env(CHECK_LIMIT)
set result [expr {$share < $limit ? "pass" : "FAIL"}]

set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-24s %s"    database       [file tail $::env(CHECK_DB)]]
puts $report [format "%-24s %d"    cells          $cell_count]
puts $report [format "%-24s %.1f"  cell_area_um2  $cell_area]
puts $report [format "%-24s %d"    hold_cells     $hold_count]
puts $report [format "%-24s %.1f"  hold_area_um2  $hold_area]
puts $report [format "%-24s %.3f"  hold_share_pct [expr {100 * $share}]]
puts $report [format "%-24s %.2f"  limit_pct      [expr {100 * $limit}]]
puts $report [format "%-24s %s"    result         $result]
dict for {master count} $hold_by_master {
    puts $report [format "  %-22s %d" $master $count]
}
close $report

if {$result ne "pass"} {
    puts "Error: hold cells take [format %.2f [expr {100 * $share}]]% of standard-cell area, limit [format %.2f [expr {100 * $limit}]]%"
    exit 1
}
