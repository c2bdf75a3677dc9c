# ---------------------------------------------------------------------------
# flat_clock.tcl
# Clock insertion and skew through both levels
# ---------------------------------------------------------------------------
# One corner a session.  The block's netlist and SPEF are read for every
# instance named in CHECK_BLOCK_INSTANCES, so that its tree is timed with
# its own routed wires behind the top's trunk.

foreach variable {CHECK_TECH CHECK_CORNER CHECK_SDC CHECK_TOP CHECK_TOP_NETLIST CHECK_TOP_SPEF
                  CHECK_BLOCK CHECK_BLOCK_NETLIST CHECK_BLOCK_SPEF CHECK_BLOCK_INSTANCES
                  CHECK_MIN_ANNOTATED CHECK_CORE_CLOCK CHECK_FABRIC_CLOCK CHECK_MAX_INSERTION
                  CHECK_MAX_SKEW CHECK_WEST_PORTS CHECK_EAST_PORTS CHECK_REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "Error: $variable is not set"
        exit 1
    }
}
foreach variable {CHECK_TECH CHECK_SDC CHECK_TOP_NETLIST CHECK_TOP_SPEF CHECK_BLOCK_NETLIST CHECK_BLOCK_SPEF} {
    if {![file isfile $::env($variable)] || [file size $::env($variable)] == 0} {
        puts "Error: no file $::env($variable) ($variable)"
        exit 1
    }
}
file delete -force $::env(CHECK_REPORT)
set start_time   [clock milliseconds]
set corner       $::env(CHECK_CORNER)
set top          $::env(CHECK_TOP)
set block        $::env(CHECK_BLOCK)
set instances    $::env(CHECK_BLOCK_INSTANCES)
set core_clock   $::env(CHECK_CORE_CLOCK)
set fabric_clock $::env(CHECK_FABRIC_CLOCK)

# ===========================================================================
# Libraries and netlists
# ===========================================================================
source $::env(CHECK_TECH)
if {![info exists tech(lib,$corner)]} {
    puts "Error: the technology set-up has no corner $corner"
    exit 1
}
foreach lib $tech(lib,$corner) { read_liberty $lib }

read_verilog $::env(CHECK_BLOCK_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
if {![link_design -no_black_boxes $top]} {
    puts "Error: $top does not link from its netlist, the block netlist and the $corner libraries"
    exit 1
}
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne $block
        || ![get_property $cell is_hierarchical]} {
        puts "Error: $instance is not a linked instance of $block"
        exit 1
    }
}

# ===========================================================================
# Parasitics
# ===========================================================================
proc read_parasitics {} {
    if {[catch {read_spef $::env(CHECK_TOP_SPEF)} message]} {
        puts "Error: top SPEF not read: $message"
        exit 1
    }
    foreach instance $::env(CHECK_BLOCK_INSTANCES) {
        if {[catch {read_spef -path $instance $::env(CHECK_BLOCK_SPEF)} message]} {
            puts "Error: block SPEF not read into $instance: $message"
            exit 1
        }
    }
}
read_parasitics

# A tree without its wires reads early, so the share of annotated drivers
# is held as in the flat timing check.
set drivers [llength [all_inputs]]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {![get_property $pin is_hierarchical]} { incr drivers }
}
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]
    || $drivers == 0} {
    puts $annotation
    puts "Error: no driver counts in the parasitic annotation report"
    exit 1
}
set annotated [expr {1.0 - double($unannotated + $partial) / $drivers}]

# ===========================================================================
# Constraints
# ===========================================================================
# The SDC's own derates stay, so every arrival below is the derated one.
# The SPEF is read again because the SDC's loads are not timed until it is.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
foreach clock [list $core_clock $fabric_clock] {
    if {![llength [get_clocks -quiet $clock]]} {
        puts "Error: $::env(CHECK_SDC) defines no clock $clock"
        exit 1
    }
}
set_propagated_clock [all_clocks]
read_parasitics

# ===========================================================================
# Clock pins by level
# ===========================================================================
# {pin level late early} of every rising-edge sink of a clock.  SRAM clock
# pins go to their own list; clock gates are part of the tree, not sinks.
proc level_of {name} {
    foreach instance $::env(CHECK_BLOCK_INSTANCES) {
        if {[string first "$instance/" $name] == 0} { return $instance }
    }
    return top
}

proc arrival {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
        puts "Error: no $property at [get_full_name $pin] ($value)"
        exit 1
    }
    return $value
}

proc clock_sinks {clock} {
    set registers {}
    set macros {}
    set falling [llength [all_registers -fall_clock [get_clocks $clock] -clock_pins]]
    if {$falling} {
        puts "Error: $falling registers on the falling edge of $clock, which this check does not time"
        exit 1
    }
    foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
        set instance [get_property $pin instance]
        if {[get_property $instance is_clock_gate]} continue
        set name [get_full_name $pin]
        set sink [list $name [level_of $name] [arrival $pin arrival_max_rise] [arrival $pin arrival_min_rise]]
        if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
            lappend macros $sink
        } else {
            lappend registers $sink
        }
    }
    list $registers $macros
}

# {count max min mean} of the late arrivals of sinks
proc spread {sinks} {
    set late [lmap sink $sinks { lindex $sink 2 }]
    if {![llength $late]} { return {0 0.0 0.0 0.0} }
    list [llength $late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$late] \
        [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
}

# ===========================================================================
# Core clock insertion and skew
# ===========================================================================
# Insertion is the late arrival of the rising edge at a sink, from the
# clock port with no source latency.  Skew is the spread of that arrival
# over every register, engines included; SRAM pins are held to the
# insertion limit only.
lassign [clock_sinks $core_clock] core_registers core_macros
if {![llength $core_registers]} {
    puts "Error: $core_clock reaches no register"
    exit 1
}
foreach level [concat top $instances] {
    set core_level($level) [lsearch -all -inline -index 1 $core_registers $level]
    if {![llength $core_level($level)]} {
        puts "Error: $core_clock reaches no register of $level"
        exit 1
    }
}
lassign [spread $core_registers] core_count core_max core_min core_mean
lassign [spread $core_macros]    macro_count macro_max macro_min macro_mean
set core_skew      [expr {$core_max - $core_min}]
set core_insertion [expr {max($core_max, $macro_max)}]
set by_arrival     [lsort -real -index 2 $core_registers]
set core_earliest  [lrange $by_arrival 0 4]
set core_latest    [lreverse [lrange $by_arrival end-4 end]]

# ===========================================================================
# Fabric clock at the stream ports
# ===========================================================================
# Registers on paths from a group's input ports and to its output ports,
# as {clock pin name {input|output}}
proc clock_pin_of {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_register_clock]} { return $pin }
    }
    return {}
}

proc port_registers {ports} {
    set inputs  [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    if {![llength $inputs] || ![llength $outputs]} {
        puts "Error: the ports $ports have no inputs or no outputs"
        exit 1
    }
    set found [dict create]
    set open 0
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 10000000 \
                     -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        if {[get_property $pin is_port]} { incr open; continue }
        set clock_pin [clock_pin_of [get_property $pin instance]]
        if {![llength $clock_pin]} { incr open; continue }
        dict set found [get_full_name $clock_pin] input
    }
    foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 10000000 \
                     -endpoint_path_count 100000 -unique_paths_to_endpoint] {
        set pin [get_property $end startpoint]
        if {[get_property $pin is_port]} { incr open; continue }
        set clock_pin [clock_pin_of [get_property $pin instance]]
        if {![llength $clock_pin]} { incr open; continue }
        if {[dict exists $found [get_full_name $clock_pin]]} {
            dict set found [get_full_name $clock_pin] both
        } else {
            dict set found [get_full_name $clock_pin] output
        }
    }
    if {$open} {
        puts "Error: $open paths of the ports $ports start or end at no register"
        exit 1
    }
    list $inputs $outputs $found
}

# Worst slack of the paths between ports and registers
proc port_slack {delay from_or_to ports} {
    set paths [find_timing_paths -$from_or_to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "Error: no $delay path $from_or_to [get_full_name [lindex $ports 0]] and its group"
        exit 1
    }
    get_property [lindex $paths 0] slack
}

# Budgets count from the mean arrival at the top's own registers, taken
# midway between early and late as the port delays take it.
lassign [clock_sinks $fabric_clock] fabric_registers fabric_macros
set fabric_top [lsearch -all -inline -index 1 $fabric_registers top]
if {![llength $fabric_top]} {
    puts "Error: $fabric_clock reaches no register of the top"
    exit 1
}
set fabric_mean [expr {[tcl::mathop::+ {*}[lmap sink $fabric_top {
    expr {([lindex $sink 2] + [lindex $sink 3]) / 2.0}
}]] / [llength $fabric_top]}]
foreach sink $fabric_registers { set fabric_arrival([lindex $sink 0]) [lrange $sink 2 3] }

foreach edge {west east} {
    lassign [port_registers $::env(CHECK_[string toupper $edge]_PORTS)] \
        edge_inputs($edge) edge_outputs($edge) edge_registers($edge)
    if {![dict size $edge_registers($edge)]} {
        puts "Error: no register on the $edge ports' paths"
        exit 1
    }
    set lates {}
    set earlies {}
    dict for {name kind} $edge_registers($edge) {
        if {![info exists fabric_arrival($name)]} {
            puts "Error: $edge port register $name is not a $fabric_clock sink"
            exit 1
        }
        lassign $fabric_arrival($name) late early
        lappend lates $late
        lappend earlies $early
    }
    set edge_latest($edge)   [tcl::mathfunc::max {*}$lates]
    set edge_earliest($edge) [tcl::mathfunc::min {*}$earlies]
    set edge_mean($edge)     [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
}

# The window comes from the same port paths with ideal clocks, where a
# register stands at the mean.  An early register loses setup slack on
# its input paths and hold slack on its output paths, a late one the
# reverse, so each side of the window is the least of those slacks.
unset_propagated_clock [all_clocks]
foreach edge {west east} {
    set ideal($edge,input,max)  [port_slack max from $edge_inputs($edge)]
    set ideal($edge,input,min)  [port_slack min from $edge_inputs($edge)]
    set ideal($edge,output,max) [port_slack max to   $edge_outputs($edge)]
    set ideal($edge,output,min) [port_slack min to   $edge_outputs($edge)]
    set window_early($edge) [expr {min($ideal($edge,input,max), $ideal($edge,output,min))}]
    set window_late($edge)  [expr {min($ideal($edge,input,min), $ideal($edge,output,max))}]
    set margin_early($edge) [expr {$edge_earliest($edge) - ($fabric_mean - $window_early($edge))}]
    set margin_late($edge)  [expr {($fabric_mean + $window_late($edge)) - $edge_latest($edge)}]
}

# ===========================================================================
# Report
# ===========================================================================
set reasons {}
if {$annotated < $::env(CHECK_MIN_ANNOTATED)} {
    lappend reasons "[format %.2f [expr {100 * $annotated}]]% of drivers annotated"
}
if {$core_insertion > $::env(CHECK_MAX_INSERTION)} {
    lappend reasons "$core_clock insertion [format %.3f $core_insertion] ns over $::env(CHECK_MAX_INSERTION) ns"
}
if {$core_skew > $::env(CHECK_MAX_SKEW)} {
    lappend reasons "$core_clock skew [format %.3f $core_skew] ns over $::env(CHECK_MAX_SKEW) ns"
}
foreach edge {west east} {
    if {$window_early($edge) < 0 || $window_late($edge) < 0} {
        lappend reasons "$edge port window closed by the budgets"
    }
    if {$margin_early($edge) < 0 || $margin_late($edge) < 0} {
        lappend reasons "$edge port registers outside their window"
    }
}

set report [open $::env(CHECK_REPORT).new w]
puts $report [format "%-34s %s"    corner                 $corner]
puts $report [format "%-34s %s"    sdc                    [file tail $::env(CHECK_SDC)]]
puts $report [format "%-34s %.2f"  annotated_pct          [expr {100 * $annotated}]]
puts $report [format "%-34s %.2f"  min_annotated_pct      [expr {100 * $::env(CHECK_MIN_ANNOTATED)}]]

puts $report ""
puts $report [format "%-34s %8s %8s %8s %8s" "$core_clock late arrival (ns)" count max min mean]
foreach level [concat top $instances] {
    lassign [spread $core_level($level)] count max min mean
    puts $report [format "%-34s %8d %8.3f %8.3f %8.3f" "registers $level" $count $max $min $mean]
}
puts $report [format "%-34s %8d %8.3f %8.3f %8.3f" "registers all" $core_count $core_max $core_min $core_mean]
foreach level [concat top $instances] {
    set sinks [lsearch -all -inline -index 1 $core_macros $level]
    if {![llength $sinks]} continue
    lassign [spread $sinks] count max min mean
    puts $report [format "%-34s %8d %8.3f %8.3f %8.3f" "sram pins $level" $count $max $min $mean]
}
puts $report ""
puts $report [format "%-34s %8.3f" core_insertion_ns     $core_insertion]
puts $report [format "%-34s %8.3f" core_max_insertion_ns $::env(CHECK_MAX_INSERTION)]
puts $report [format "%-34s %8.3f" core_skew_ns          $core_skew]
puts $report [format "%-34s %8.3f" core_max_skew_ns      $::env(CHECK_MAX_SKEW)]
foreach title {latest earliest} list [list $core_latest $core_earliest] {
    foreach sink $list {
        puts $report [format "%-34s %8.3f %s" "core_$title" [lindex $sink 2] [lindex $sink 0]]
    }
}

puts $report ""
puts $report [format "%-34s %8d"   fabric_registers_top [llength $fabric_top]]
puts $report [format "%-34s %8.3f" fabric_mean_ns       $fabric_mean]
foreach edge {west east} {
    set kinds [dict values $edge_registers($edge)]
    puts $report [format "%-34s %8d" "${edge}_port_registers" [dict size $edge_registers($edge)]]
    puts $report [format "%-34s %8d" "${edge}_input_registers" [llength [lsearch -all -not $kinds output]]]
    puts $report [format "%-34s %8d" "${edge}_output_registers" [llength [lsearch -all -not $kinds input]]]
    puts $report [format "%-34s %8.3f" "${edge}_earliest_ns"    $edge_earliest($edge)]
    puts $report [format "%-34s %8.3f" "${edge}_latest_ns"      $edge_latest($edge)]
    puts $report [format "%-34s %8.3f" "${edge}_mean_late_ns"   $edge_mean($edge)]
    foreach side {input output} {
        foreach delay {max min} check {setup hold} {
            puts $report [format "%-34s %8.3f" "${edge}_ideal_${side}_${check}_ns" $ideal($edge,$side,$delay)]
        }
    }
    puts $report [format "%-34s %8.3f %8.3f" "${edge}_window_ns" \
                      [expr {$fabric_mean - $window_early($edge)}] [expr {$fabric_mean + $window_late($edge)}]]
    puts $report [format "%-34s %8.3f" "${edge}_early_margin_ns" $margin_early($edge)]
    puts $report [format "%-34s %8.3f" "${edge}_late_margin_ns"  $margin_late($edge)]
}
puts $report ""
puts $report [format "%-34s %.1f" run_s [expr {([clock milliseconds] - $start_time) / 1000.0}]]
puts $report [format "%-34s %s"   result [expr {[llength $reasons] ? "FAIL" : "pass"}]]
close $report
file rename -force $::env(CHECK_REPORT).new $::env(CHECK_REPORT)

if {[llength $reasons]} {
    puts "Error: clock insertion at $corner fails on [join $reasons {, }]"
    exit 1
}
