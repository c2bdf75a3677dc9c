# ---------------------------------------------------------------------------
# floorplan.tcl
# Top outline, engine row, bank section and pins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scripts common.tcl]

# Netlist, with the engine as a hardened block
foreach lef [concat $tech(tech_lef) $tech(cell_lef) $tech(macro_lef)] { read_lef $lef }
foreach lib $tech(lib,slow) { read_liberty $lib }
read_verilog $::env(FLOW_IN)
link_design $design(top)
read_constraints $sdc(free_ports)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc snap_up {value pitch {origin 0}} {
    expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}
}

proc snap_down {value pitch origin} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

# Instances of a master, by name
proc instances_of {master {pattern *}} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}

proc one_instance {master pattern} {
    set found [instances_of $master $pattern]
    if {[llength $found] != 1} {
        puts "Error: expected one $master matching $pattern, found [llength $found]"
        exit 1
    }
    return [lindex $found 0]
}

# ===========================================================================
# Areas
# ===========================================================================
# Utilization counts the synthesized standard cells and the banks; the
# engines' footprints are taken out of both sides.
set engines [instances_of $design(block)]
set banks   [instances_of $floorplan(bank_master)]
if {[llength $engines] != 4 || [llength $banks] != 8} {
    puts "Error: expected four $design(block) and eight $floorplan(bank_master), found [llength $engines] and [llength $banks]"
    exit 1
}
set engine_master [[lindex $engines 0] getMaster]
set bank_master   [[lindex $banks 0] getMaster]
set engine_width  [microns [$engine_master getWidth]]
set engine_height [microns [$engine_master getHeight]]
set bank_width    [microns [$bank_master getWidth]]
set bank_height   [microns [$bank_master getHeight]]

set std_area    [cell_area std]
set sram_area   [expr {8 * $bank_width * $bank_height}]
set engine_area [expr {4 * $engine_width * $engine_height}]

# ===========================================================================
# Outline
# ===========================================================================
# The area at the target utilization, plus the engines, gives the core of
# a 4.5:1 die.  The engine row and the bank columns also need a least width
# and height; where they do not fit, the die grows to them at the same
# aspect and the utilization falls below the target (reported below).
set aspect    $floorplan(aspect)
set margin_x  $floorplan(margin_x)
set margin_y  $floorplan(margin_y)
set core_area [expr {($std_area + $sram_area) / $floorplan(utilization) + $engine_area}]

# Core height h with (aspect * (h + 2 margin_y) - 2 margin_x) * h = core area
set linear      [expr {2 * $aspect * $margin_y - 2 * $margin_x}]
set area_height [expr {(-$linear + sqrt($linear * $linear + 4 * $aspect * $core_area)) / (2 * $aspect)}]

set section_width  [expr {2 * $bank_width + $floorplan(centre_min)}]
set row_width      [expr {4 * $engine_width + 2 * $floorplan(engine_gap) + 2 * $floorplan(section_gap) + $section_width}]
set column_height  [expr {4 * $bank_height + 2 * $floorplan(rmw_channel) + $floorplan(pair_gap)}]
set stack_height   [expr {$floorplan(spine) + max($engine_height, $column_height)}]
set row_height_min [expr {max(($row_width + 2 * $margin_x) / $aspect - 2 * $margin_y, $stack_height)}]

set area_rows [expr {round($area_height / $row_height) * $row_height}]
set fit_rows  [snap_up $row_height_min $row_height]
set bound       [expr {$area_rows >= $fit_rows ? "area" : "row"}]
set core_height [expr {max($area_rows, $fit_rows)}]

# An outline held in the settings takes the place of the derived one, so
# that a later change of the synthesized area (new engine views, say)
# leaves the die as it was frozen
if {[info exists floorplan(core_rows)]} {
    set held_height [expr {$floorplan(core_rows) * $row_height}]
    if {$held_height < $fit_rows - 1e-6} {
        puts "Error: the held core of $floorplan(core_rows) rows is lower than the [format %.2f $fit_rows] um that the engines and banks need"
        exit 1
    }
    puts "floorplan: core held at $floorplan(core_rows) rows ([format %.2f $held_height] um), derived [format %.2f $core_height] um"
    set core_height $held_height
    set bound held
}
set die_height  [expr {$core_height + 2 * $margin_y}]
set core_width  [expr {round(($aspect * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $margin_x}]

initialize_floorplan -site [lindex $tech(site) 0] \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source [file join [file dirname $::env(FLOW_TECH)] tracks.tcl]
set signal_layers $tech($design(top),signal_layers)
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy

# ===========================================================================
# Engine row
# ===========================================================================
# E0 and E1 stand at the west end and E2 and E3 at the east end, on the
# spine.  All their signal pins face south onto it.  The engines stand
# against the north core edge, so the spine takes every row that the
# outline leaves below them.  Its least height sets the outline above; the
# rows over it relieve the spine's routing where it passes under E2.
set row_y [snap_down [expr {$core_uy - $engine_height}] $row_height $core_ly]
if {$row_y - $core_ly < $floorplan(spine) - 1e-6} {
    puts "Error: spine of [format %.2f [expr {$row_y - $core_ly}]] um, less than $floorplan(spine) um"
    exit 1
}
set engine_x [list \
    $core_lx \
    [snap_down [expr {$core_lx + $engine_width + $floorplan(engine_gap)}] $site_width $core_lx] \
    [snap_down [expr {$core_ux - 2 * $engine_width - $floorplan(engine_gap)}] $site_width $core_lx] \
    [snap_down [expr {$core_ux - $engine_width}] $site_width $core_lx]]

foreach index {0 1 2 3} {
    set engine [one_instance $design(block) "u_engine$index"]
    place_macro -macro_name [$engine getName] -location [list [lindex $engine_x $index] $row_y] -orientation R0
    $engine setPlacementStatus FIRM
}

# Plain channels between engines are at most 40 um
foreach {west east} {0 1 2 3} {
    set gap [expr {[lindex $engine_x $east] - [lindex $engine_x $west] - $engine_width}]
    if {$gap > 40.0} {
        puts "Error: E$west and E$east stand [format %.2f $gap] um apart, more than 40 um"
        exit 1
    }
}

# ===========================================================================
# Bank section
# ===========================================================================
# Two columns of two pairs between E1 and E2.  In a pair the count bank is
# mirrored below its sum bank, so both pin edges face the read-modify-write
# channel and its adders.  Pairs stack body to body against the north edge,
# so the height that the outline leaves over opens a band above the spine,
# where the arbiter's queues meet the requests.  The arbiter and sequencer
# take that band and the centre channel between the columns.
set west_column [snap_down [expr {[lindex $engine_x 1] + $engine_width + $floorplan(section_gap)}] $site_width $core_lx]
set east_column [snap_down [expr {[lindex $engine_x 2] - $floorplan(section_gap) - $bank_width}] $site_width $core_lx]
set centre_width [expr {$east_column - $west_column - $bank_width}]

# The carry of each adder runs from bit 0 to bit 31 along the pin edge.  The
# west column is mirrored east to west, so that in both columns bit 31, the
# end of the carry, lies at the outer end of the channel, away from the
# arbiter logic that crowds the end next to the centre channel.
set columns [list $west_column [lrange $floorplan(pairs) 0 1] $floorplan(west_orients) \
                  $east_column [lrange $floorplan(pairs) 2 3] $floorplan(east_orients)]
foreach {column_x pairs orients} $columns {
    lassign $orients sum_orient count_orient
    set top $core_uy
    foreach pair [lreverse $pairs] {
        set sum   [one_instance $floorplan(bank_master) "*$pair.$floorplan(sum_bank).*"]
        set count [one_instance $floorplan(bank_master) "*$pair.$floorplan(count_bank).*"]
        set sum_y   [snap_down [expr {$top - $bank_height}] $row_height $core_ly]
        set count_y [snap_down [expr {$sum_y - $floorplan(rmw_channel) - $bank_height}] $row_height $core_ly]
        place_macro -macro_name [$sum getName]   -location [list $column_x $sum_y]   -orientation $sum_orient
        place_macro -macro_name [$count getName] -location [list $column_x $count_y] -orientation $count_orient
        $sum   setPlacementStatus FIRM
        $count setPlacementStatus FIRM
        set top [expr {$count_y - $floorplan(pair_gap)}]
    }
}
set column_y $count_y

# ===========================================================================
# Pins
# ===========================================================================
# Streams and control enter the spine from the short edges, below the
# engines, whose bodies block every signal layer.  The clocks enter at the
# middle of the south edge, below the centre channel.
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

set west_ports  [ports_like $floorplan(west_pins)]
set east_ports  [ports_like $floorplan(east_pins)]
set clock_ports [ports_like $floorplan(clock_pins)]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND} && $name ni [concat $west_ports $east_ports $clock_ports]} {
        puts "Error: port $name is on no edge"
        exit 1
    }
}
if {[llength $clock_ports] != [llength $floorplan(clock_pins)]} {
    puts "Error: clock ports $floorplan(clock_pins) not all found"
    exit 1
}

set middle [expr {$die_width / 2}]
set offset [expr {-$floorplan(clock_pitch) * ([llength $clock_ports] - 1) / 2.0}]
foreach name $floorplan(clock_pins) {
    place_pin -pin_name $name -layer $floorplan(clock_layer) -location [list [expr {$middle + $offset}] 0] \
        -force_to_die_boundary
    set offset [expr {$offset + $floorplan(clock_pitch)}]
}

set band_low  [expr {$core_ly + $floorplan(pin_band)}]
set band_high [expr {$row_y - $floorplan(pin_band)}]
set_io_pin_constraint -pin_names $west_ports -region [format "left:%.2f-%.2f" $band_low $band_high]
set_io_pin_constraint -pin_names $east_ports -region [format "right:%.2f-%.2f" $band_low $band_high]
place_pins -hor_layers $floorplan(pin_layers) -ver_layers $floorplan(clock_layer)

# Rows stay out of the macros' keep-out ring
cut_rows -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)
check_macros $floorplan(macro_orients)

# The core logic reset and a few broadcast nets leave registers with
# fanouts of several hundred, which the unplaced stages' register margin
# would time unbuffered.  Buffer trees by load alone are built here; they
# are placed with the rest and repaired once placed.
set_dont_use $tech(dont_use)
repair_design

# ===========================================================================
# Report and checkpoint
# ===========================================================================
set core_free [expr {$core_width * $core_height - $engine_area}]
set report [open $out_dir/reports/floorplan.area.rpt w]
puts $report [format "%-24s %.1f" std_cell_area_um2 $std_area]
puts $report [format "%-24s %.1f" sram_area_um2 $sram_area]
puts $report [format "%-24s %.1f" engine_area_um2 $engine_area]
puts $report [format "%-24s %.2f x %.2f" die_um $die_width $die_height]
puts $report [format "%-24s %.2f x %.2f" core_um $core_width $core_height]
puts $report [format "%-24s %.3f" aspect [expr {$die_width / $die_height}]]
puts $report [format "%-24s %.2f" area_height_um $area_height]
puts $report [format "%-24s %.2f" fit_height_um $row_height_min]
puts $report [format "%-24s %s" outline_bound $bound]
puts $report [format "%-24s %.1f" utilization_pct [expr {100 * ($std_area + $sram_area) / $core_free}]]
puts $report [format "%-24s %.1f" target_utilization_pct [expr {100 * $floorplan(utilization)}]]
puts $report [format "%-24s %.2f" engine_gap_um [expr {[lindex $engine_x 1] - [lindex $engine_x 0] - $engine_width}]]
puts $report [format "%-24s %.2f" centre_channel_um $centre_width]
puts $report [format "%-24s %.2f" spine_um [expr {$row_y - $core_ly}]]
puts $report [format "%-24s %.2f" arbiter_band_um [expr {$column_y - $row_y}]]
close $report

save_stage floorplan
check_margin floorplan registers
