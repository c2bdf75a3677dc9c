# ---------------------------------------------------------------------------
# rmw_channels.tcl
# Write-leg hold delay and read-modify-write channel regions
# ---------------------------------------------------------------------------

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
set report [open $out_dir/reports/rmw_channels.rpt w]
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
# Other cells, repair buffers too, may also stand there.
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
close $report
fail_on [dict size $short] "write legs still short of the hold margin, see $out_dir/reports/rmw_channels.rpt"

save_stage rmw_channels
check_margin rmw_channels registers
