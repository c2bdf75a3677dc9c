# ---------------------------------------------------------------------------
# guides.tcl
# Write-leg delay and placement regions
# ---------------------------------------------------------------------------
# Run after the scan swap, which makes every flop anew.

source [file join [file dirname [info script]] .. scripts common.tcl]
open_stage

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ===========================================================================
# Write legs
# ===========================================================================
# Port A's pins hold for about 0.8 ns at the slow corner.  The registers
# that launch writes (sequencer data, address and select, and the update's
# addends and address) get delay cells at their outputs, ahead of the write
# multiplexer, so that no hold delay ever sits on A_DIN, which B_DOUT's
# adder drives in the same cycle.  The cells are kept from later repair,
# which would otherwise take them out for setup and pad A_DIN instead.
set legs {}
foreach pattern $hold(leg_registers) {
    set legs [concat $legs [get_cells $pattern]]
}
set port_a {}
foreach pattern $hold(port_a_pins) {
    set port_a [concat $port_a [get_pins $pattern]]
}

# Worst hold slack into port A of each leg register that misses the margin
proc short_legs {legs port_a} {
    set slacks {}
    foreach path [find_timing_paths -from $legs -to $port_a -path_delay min -sort_by_slack \
                      -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint \
                      -slack_max $::hold(leg_margin)] {
        set start [get_full_name [[get_property $path startpoint] instance]]
        if {![dict exists $slacks $start]} { dict set slacks $start [get_property $path slack] }
    }
    return $slacks
}

# One delay cell a round on every leg that is still short
set delay_cells {}
for {set round 1} {$round <= $hold(leg_rounds)} {incr round} {
    set short [short_legs $legs $port_a]
    if {![dict size $short]} break
    foreach name [dict keys $short] {
        set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        lappend delay_cells [insert_buffer -buffer_cell $hold(leg_cell) -net [get_nets -of_objects $output] \
                                 -buffer_name leg_hold -net_name leg_hold]
    }
}
set_dont_touch $delay_cells

set short [short_legs $legs $port_a]
set report [open $out_dir/reports/guides.rpt w]
puts $report [format "%-24s %d" leg_registers [llength $legs]]
puts $report [format "%-24s %d" delay_cells [llength $delay_cells]]
puts $report [format "%-24s %.3f" leg_margin_ns $hold(leg_margin)]
puts $report [format "%-24s %d" short_legs [dict size $short]]
dict for {name slack} $short { puts $report [format "  %-60s %.3f" $name $slack] }

# ===========================================================================
# Channel regions
# ===========================================================================
# Each pair's adders, write multiplexers, leg registers and response
# registers are held inside the channel between its two banks, where
# B_DOUT and A_DIN meet bit by bit.  Members are the cells on paths from
# B_DOUT or the pair's registers into port A, and the pair's registers.
# The placer keeps other cells out of every region.
proc cell_names {cells} {
    set names {}
    foreach cell $cells { dict set names [get_full_name $cell] 1 }
    return $names
}

puts $report [format "%-24s %s" channel cells]
foreach pair $floorplan(pairs) {
    set sum       [$block findInst [get_full_name [get_cells "*$pair.$floorplan(sum_bank).*"]]]
    set count     [$block findInst [get_full_name [get_cells "*$pair.$floorplan(count_bank).*"]]]
    set registers [get_cells "*$pair.*" -filter "is_sequential == true"]
    set launch    [concat [get_pins "*$pair.*/B_DOUT*"] \
                          [get_pins -of_objects $registers -filter "direction == output"]]
    set capture   [lsearch -all -inline -glob [lmap pin $port_a { get_full_name $pin }] "*$pair.*"]
    set onward    [cell_names [get_fanout -from $launch -only_cells -flat]]
    set backward  [cell_names [get_fanin -to [get_pins $capture] -only_cells -flat]]
    set members   [cell_names $registers]
    dict for {name _} $onward {
        if {[dict exists $backward $name]} { dict set members $name 1 }
    }

    set region [odb::dbRegion_create $block ${pair}_channel]
    $region setRegionType INCLUSIVE
    set low  [$count getBBox]
    set high [$sum getBBox]
    odb::dbBox_create $region [$low xMin] [$low yMax] [$high xMax] [$high yMin]
    set group [odb::dbGroup_create $region ${pair}_channel]
    set added 0
    foreach name [dict keys $members] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        $group addInst $inst
        incr added
    }
    puts $report [format "  %-22s %d" $pair $added]
}

# ===========================================================================
# Request queues
# ===========================================================================
# The request registers and queues stand in the band between the spine and
# the lowest banks, as the specification places them at the bank section.
# Left free, each engine's queue follows the engine's pins into the spine,
# up to 1.5 mm from the pair that its head reaches through arbitration and
# the fold adder in the same cycle.
set banks [lmap cell [get_cells -hierarchical -filter "ref_name == $floorplan(bank_master)"] {
    sta::sta_to_db_inst $cell
}]
set section_lx [tcl::mathfunc::min {*}[lmap bank $banks { [$bank getBBox] xMin }]]
set section_ux [tcl::mathfunc::max {*}[lmap bank $banks { [$bank getBBox] xMax }]]
set section_ly [tcl::mathfunc::min {*}[lmap bank $banks { [$bank getBBox] yMin }]]
set spine_top  [[[$block findInst u_engine0] getBBox] yMin]
set halo       [expr {round($floorplan(halo) * $dbu)}]
set region [odb::dbRegion_create $block request_queues]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $section_lx $spine_top $section_ux [expr {$section_ly - $halo}]
set group [odb::dbGroup_create $region request_queues]
set queue_registers {}
foreach pattern $floorplan(queue_registers) {
    set queue_registers [concat $queue_registers [get_cells $pattern -filter "is_sequential == true"]]
}
foreach cell $queue_registers { $group addInst [sta::sta_to_db_inst $cell] }
puts $report [format "%-24s %d" queue_registers [llength $queue_registers]]

# The queues' logic joins its registers, up to the next registers on either
# side.  Left out, the placer kept the entries' load multiplexers and the
# head multiplexers from the region, in the spine below it, so that every
# entry crossed the spine's north edge two or three times and global
# routing overflowed there.
set queue_logic [concat \
    [get_fanin -to [get_pins -of_objects $queue_registers -filter "name == D"] -only_cells -flat] \
    [get_fanout -from [get_pins -of_objects $queue_registers -filter "name == Q"] -only_cells -flat]]
set queue_gates 0
foreach name [dict keys [cell_names $queue_logic]] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    if {[get_property [get_cells $name] is_sequential]} continue
    $group addInst $inst
    incr queue_gates
}
puts $report [format "%-24s %d" queue_gates $queue_gates]

# ===========================================================================
# Reset synchronizers
# ===========================================================================
# The released resets reach every register of their domain in one cycle,
# from E0 at the west end to E3 and the write FIFOs at the east end.  The
# synchronizers stand in the middle of the spine, below the centre channel,
# so that neither half of a reset tree is longer than half the block.
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
set middle [expr {($core_lx + $core_ux) / 2}]
set half   [expr {$floorplan(reset_box) / 2}]
set region [odb::dbRegion_create $block reset_synchronizers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($middle - $half) * $dbu)}] [expr {round($core_ly * $dbu)}] \
    [expr {round(($middle + $half) * $dbu)}] [expr {round(($core_ly + $floorplan(reset_box)) * $dbu)}]
set group [odb::dbGroup_create $region reset_synchronizers]
set synchronizers {}
foreach pattern $floorplan(reset_registers) {
    foreach cell [get_cells $pattern] {
        $group addInst [sta::sta_to_db_inst $cell]
        lappend synchronizers [get_full_name $cell]
    }
}
puts $report [format "%-24s %d" reset_registers [llength $synchronizers]]

# ===========================================================================
# Spine return registers
# ===========================================================================
# The registers that drive an engine's responses and credits stand in the
# spine right under the middle of that engine's response pins, one hop from
# the bank section and one from the engine.  The box is only as large as
# the registers need, since no other cell may use it.
set spine_top [[[$block findInst u_engine0] getBBox] yMin]
set side      [expr {round($floorplan(return_box) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $design(block)} continue
    set engine [$inst getName]
    set pins   [get_pins "$engine/slice_resp_* $engine/slice_credit $engine/splat_credit"]
    set xs {}
    foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        lappend xs [$box xMin] [$box xMax]
    }
    set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set region [odb::dbRegion_create $block ${engine}_return]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$centre - $side / 2}] [expr {$spine_top - $side}] \
        [expr {$centre + $side / 2}] $spine_top
    set group [odb::dbGroup_create $region ${engine}_return]
    set drivers {}
    foreach start [get_fanin -to $pins -startpoints_only -flat] {
        if {![string match */CLK [get_full_name $start]]} continue
        set cell [$start instance]
        if {[get_full_name $cell] ni $drivers} {
            lappend drivers [get_full_name $cell]
            $group addInst [sta::sta_to_db_inst $cell]
        }
    }
    puts $report [format "%-24s %d" ${engine}_return_registers [llength $drivers]]
}

close $report
fail_on [dict size $short] "write legs still short of the hold margin, see $out_dir/reports/guides.rpt"

save_stage guides
check_margin guides registers
