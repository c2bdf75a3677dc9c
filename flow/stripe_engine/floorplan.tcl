# ---------------------------------------------------------------------------
# floorplan.tcl
# Stripe engine macro and pin placement
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy

proc snap {value pitch origin} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

# Instances of a master under a hierarchy, by name
proc macros_under {master scope} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "$scope.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}

# ===========================================================================
# Line-buffer SRAMs
# ===========================================================================
# The level-0 pair faces each other across a pin channel at the north edge,
# the lower one mirrored.  The level-1 SRAM sits below, body to body with
# the pair, and turns its pins south to the logic.
set line_sram RM_IHPSG13_1P_512x64_c2_bm_bist
set level0    [macros_under $line_sram u_line_buffer_l0]
set level1    [macros_under $line_sram u_line_buffer_l1]
if {[llength $level0] != 2 || [llength $level1] != 1} {
    puts "Error: expected two level-0 and one level-1 $line_sram, found [llength $level0] and [llength $level1]"
    exit 1
}
set sram_height [expr {double([[[lindex $level0 0] getMaster] getHeight]) / $dbu}]

set macro_x   [snap [expr {$core_lx + $floorplan(macro_west)}] $site_width $core_lx]
set level0_y0 [snap [expr {$core_uy - $sram_height}] $row_height $core_ly]
set level0_y1 [snap [expr {$level0_y0 - $floorplan(pin_channel) - $sram_height}] $row_height $core_ly]
set level1_y  [snap [expr {$level0_y1 - $floorplan(macro_gap) - $sram_height}] $row_height $core_ly]

place_macro -macro_name [[lindex $level0 0] getName] -location [list $macro_x $level0_y0] -orientation R0
place_macro -macro_name [[lindex $level0 1] getName] -location [list $macro_x $level0_y1] -orientation MX
place_macro -macro_name [[lindex $level1 0] getName] -location [list $macro_x $level1_y]  -orientation R0

foreach inst [concat $level0 $level1] { $inst setPlacementStatus FIRM }

# Every wire from the level-0 pin channel to the logic under the level-1
# SRAM turns the column's south-east corner, where global routing ran out
# of tracks.  A strip east of the column's keep-out ring takes no cells,
# so that its tracks carry that traffic rather than the pins of cells.
set corridor_lx [expr {$macro_x + [[[lindex $level1 0] getMaster] getWidth] / double($dbu) + $floorplan(halo)}]
set corridor_ly [expr {$level1_y - $floorplan(halo)}]
set corridor_uy [expr {$level0_y1 + $sram_height + $floorplan(halo)}]
odb::dbBlockage_create $block \
    [expr {round($corridor_lx * $dbu)}] [expr {round($corridor_ly * $dbu)}] \
    [expr {round(($corridor_lx + $floorplan(corridor)) * $dbu)}] [expr {round($corridor_uy * $dbu)}]

# ===========================================================================
# Signal pins
# ===========================================================================
# Every signal pin is on the south edge, in data-flow order from west to
# east; the last groups are clock, reset and test.
proc ports_like {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    lsort -dictionary $names
}

set pin_order {}
foreach group $floorplan(pin_groups) {
    set names [ports_like $group]
    if {![llength $names]} {
        puts "Error: pin group {$group} matches no port"
        exit 1
    }
    foreach name $names { if {$name ni $pin_order} { lappend pin_order $name } }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $pin_order} {
        puts "Error: port [$bterm getName] is in no pin group"
        exit 1
    }
}

set pin_start [snap [expr {$core_lx + $floorplan(pin_keepout)}] $site_width 0]
set pin_span  [expr {$core_ux - $floorplan(pin_keepout) - $pin_start}]
set pin_pitch [expr {max(2 * $site_width, [snap [expr {$pin_span / max(1, [llength $pin_order] - 1)}] $site_width 0])}]
set x $pin_start
foreach name $pin_order {
    place_pin -pin_name $name -layer $floorplan(pin_layer) -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}
