# ---------------------------------------------------------------------------
# rc_trace.tcl
# Nets behind the estimate's misses against extraction
# ---------------------------------------------------------------------------
# TRACE_MODE nets writes one line a net of the database (connectivity and
# guides), so that a stage's database can be compared with the final one.
# TRACE_MODE paths adds the wire lengths, both SPEF files and the nets on
# each run's worst path to every endpoint of TRACE_ENDPOINTS.

foreach variable {TRACE_TECH TRACE_LEVEL TRACE_DB TRACE_MODE TRACE_WORK} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "Error: $variable is not set"
        exit 1
    }
}
if {$::env(TRACE_MODE) ni {nets paths}} {
    puts "Error: TRACE_MODE must be nets or paths, not $::env(TRACE_MODE)"
    exit 1
}
source $::env(TRACE_TECH)
if {![file isfile $::env(TRACE_DB)]} {
    puts "Error: no file $::env(TRACE_DB) (TRACE_DB)"
    exit 1
}
file mkdir $::env(TRACE_WORK)
set work $::env(TRACE_WORK)
set stem [file rootname [file tail $::env(TRACE_DB)]]

# ===========================================================================
# Database
# ===========================================================================
if {$::env(TRACE_MODE) eq "paths"} {
    if {![info exists ::env(TRACE_LIBS)]} { set ::env(TRACE_LIBS) {} }
    foreach lib [concat $tech(lib,slow) $::env(TRACE_LIBS)] {
        if {![file isfile $lib]} {
            puts "Error: no file $lib (TRACE_LIBS)"
            exit 1
        }
        read_liberty $lib
    }
}
read_db $::env(TRACE_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "Error: $::env(TRACE_DB) holds no block"
    exit 1
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    puts "Error: $::env(TRACE_DB) holds no gcell grid, so its guides cannot be read"
    exit 1
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set dbu [$block getDbUnitsPerMicron]

# Index of the gcell that holds a coordinate
proc gcell_index {lines value} {
    set low 0
    set high [expr {[llength $lines] - 1}]
    while {$low < $high} {
        set middle [expr {($low + $high + 1) / 2}]
        if {[lindex $lines $middle] <= $value} { set low $middle } else { set high [expr {$middle - 1}] }
    }
    return $low
}

# ===========================================================================
# Nets, their pins and guides
# ===========================================================================
# One line a signal net: name, fanout, distinct pin gcells, pin list, the
# guides as layer, via layer and box in microns, the net's type and the
# half perimeter of its pins in microns.  Guides whose layer is
# their via layer carry wire; the others mark a layer change.
set handle [open $work/$stem.nets w]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins {}
    set cells [dict create]
    set bounds {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict set cells "[gcell_index $grid_x $x],[gcell_index $grid_y $y]" 1
        lappend bounds [list $x $y]
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port:[$bterm getName]"
        set box [$bterm getBBox]
        dict set cells "[gcell_index $grid_x [$box xMin]],[gcell_index $grid_y [$box yMin]]" 1
        lappend bounds [list [$box xMin] [$box yMin]]
    }
    # Half perimeter of the pins' box
    set span 0.0
    if {[llength $bounds]} {
        set xs [lsort -integer [lmap point $bounds { lindex $point 0 }]]
        set ys [lsort -integer [lmap point $bounds { lindex $point 1 }]]
        set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    }
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
                            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    puts $handle [list [$net getName] [expr {[llength $pins] - 1}] [dict size $cells] [lsort $pins] $guides \
                      [$net getSigType] $span]
    incr count
}
close $handle
if {!$count} {
    puts "Error: $::env(TRACE_DB) holds no signal net"
    exit 1
}
set handle [open $work/$stem.grid w]
puts $handle [list x $grid_x]
puts $handle [list y $grid_y]
close $handle
puts "rc_trace: $count nets of $::env(TRACE_DB) in $work/$stem.nets"
if {$::env(TRACE_MODE) eq "nets"} { exit 0 }

# ===========================================================================
# Constraints and layer values, as the flow's estimate takes them
# ===========================================================================
foreach variable {TRACE_SDC TRACE_LAYER_RC TRACE_ENDPOINTS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "Error: $variable is not set"
        exit 1
    }
}
foreach file [list $::env(TRACE_SDC) $::env(TRACE_LAYER_RC) [lindex $tech(set_rc) 0] [lindex $tech(rcx_rules) 0]] {
    if {![file isfile $file]} {
        puts "Error: no file $file"
        exit 1
    }
}
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]
source [lindex $tech(set_rc) 0]
source $::env(TRACE_LAYER_RC)
foreach {layer ohms} [join $tech(cut_rc)] {
    if {$layer eq "Cont"} continue
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ===========================================================================
# Detailed wire lengths
# ===========================================================================
set routed {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} { lappend routed [$net getName] }
}
report_wire_length -net $routed -detailed_route -verbose -file $work/detailed.txt

# ===========================================================================
# Worst paths by run
# ===========================================================================
# Nets from driver to load on the worst path to each endpoint, as
# {endpoint slack {net ...}}
proc path_nets {pins} {
    set result {}
    foreach pin $pins {
        set found [get_pins -quiet $pin]
        if {![llength $found]} {
            puts "Error: endpoint $pin is not in the design"
            exit 1
        }
        set paths [find_timing_paths -path_delay max -to $found -group_path_count 1]
        if {![llength $paths]} {
            puts "Error: no setup path to $pin"
            exit 1
        }
        set path [lindex $paths 0]
        set nets {}
        foreach point [get_property $path points] {
            set point_pin [get_property $point pin]
            if {[get_property $point_pin direction] ne "output"} continue
            set net [get_nets -quiet -of_objects $point_pin]
            if {[llength $net] && [get_full_name $net] ni $nets} { lappend nets [get_full_name $net] }
        }
        lappend result [list $pin [get_property $path slack] [get_full_name [get_property $path startpoint]] $nets]
    }
    return $result
}

set endpoints [split [string trim $::env(TRACE_ENDPOINTS)] ","]
estimate_parasitics -global_routing -spef_file $work/estimate.spef
set estimate_paths [path_nets $endpoints]

extract_parasitics -ext_model_file [lindex $tech(rcx_rules) 0]
write_spef $work/extracted.spef
read_spef $work/extracted.spef
set extracted_paths [path_nets $endpoints]

set handle [open $work/paths.txt w]
foreach run {estimate extracted} paths [list $estimate_paths $extracted_paths] {
    foreach path $paths { puts $handle [concat $run $path] }
}
close $handle
puts "rc_trace: paths of [llength $endpoints] endpoints in $work/paths.txt"
