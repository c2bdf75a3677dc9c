# ---------------------------------------------------------------------------
# flat_timing.tcl
# Flat setup and hold timing across both levels
# ---------------------------------------------------------------------------
# One mode at one corner a session.  The block's netlist and SPEF are read
# once for every instance named in CHECK_BLOCK_INSTANCES, so the block is
# timed with its own routed wires inside the top.

foreach variable {CHECK_TECH CHECK_CORNER CHECK_MODE CHECK_SDC CHECK_TOP CHECK_TOP_NETLIST
                  CHECK_TOP_SPEF CHECK_BLOCK CHECK_BLOCK_NETLIST CHECK_BLOCK_SPEF
                  CHECK_BLOCK_INSTANCES CHECK_MIN_ANNOTATED CHECK_REPORT} {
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
set start_time [clock milliseconds]
set corner     $::env(CHECK_CORNER)
set top        $::env(CHECK_TOP)
set block      $::env(CHECK_BLOCK)
set instances  $::env(CHECK_BLOCK_INSTANCES)

# ===========================================================================
# Libraries and netlists
# ===========================================================================
source $::env(CHECK_TECH)
if {![info exists tech(lib,$corner)]} {
    puts "Error: the technology set-up has no corner $corner"
    exit 1
}
foreach lib $tech(lib,$corner) { read_liberty $lib }

# The top's netlist holds the block as a cell without a body, so the
# block's own netlist must supply the module or the link fails.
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
    set block_cells($instance) [llength [get_cells -quiet $instance/*]]
    if {$block_cells($instance) == 0} {
        puts "Error: $instance of $block holds no cells"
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

# Share of driver pins with wires.  Outputs left open, such as unused SRAM
# data bits, have no net in either SPEF and count against the share.
set drivers [llength [all_inputs]]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {![get_property $pin is_hierarchical]} { incr drivers }
}
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts $annotation
    puts "Error: no driver counts in the parasitic annotation report"
    exit 1
}
if {$drivers == 0} {
    puts "Error: the linked design has no drivers"
    exit 1
}
set annotated [expr {1.0 - double($unannotated + $partial) / $drivers}]

# ===========================================================================
# Constraints
# ===========================================================================
# Port budgets count from the mean arrival of the built tree, as in the
# flow after clock tree synthesis.  The SPEF is read again afterwards
# because the SDC's output loads are not timed until it is.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_parasitics
set_timing_derate -early 0.95
set_timing_derate -late  1.05

set clocks {}
foreach clock [all_clocks] { lappend clocks [get_property $clock full_name] }
if {![llength $clocks]} {
    puts "Error: $::env(CHECK_SDC) defines no clock"
    exit 1
}

# ===========================================================================
# Slack by capture clock
# ===========================================================================
# Each endpoint counts once in the negative total, at its worst path.
proc clock_slack {clock delay} {
    set worst [find_timing_paths -to [get_clocks $clock] -path_delay $delay \
                   -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
        return {}
    }
    set path [lindex $worst 0]
    set failing [find_timing_paths -to [get_clocks $clock] -path_delay $delay \
                     -group_path_count 100000000 -endpoint_path_count 1 -slack_max 0]
    set endpoints [dict create]
    foreach end $failing {
        set pin   [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $endpoints $pin] || [dict get $endpoints $pin] > $slack} {
            dict set endpoints $pin $slack
        }
    }
    set total 0.0
    dict for {pin slack} $endpoints { set total [expr {$total + $slack}] }
    list [get_property $path slack] $total [dict size $endpoints] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set missing {}
foreach delay {max min} {
    set design_worst($delay) [worst_slack -$delay]
    set design_total($delay) [total_negative_slack -$delay]
    set worst_clock($delay) {}
    foreach clock $clocks {
        set figures [clock_slack $clock $delay]
        if {![llength $figures]} {
            lappend missing "$delay paths to $clock"
            continue
        }
        set slack($delay,$clock) $figures
        if {$worst_clock($delay) eq ""
            || [lindex $figures 0] < [lindex $slack($delay,$worst_clock($delay)) 0]} {
            set worst_clock($delay) $clock
        }
    }
}
if {[llength $missing]} {
    puts "Error: no timed path for [join $missing {, }]"
    exit 1
}

# A design worst below every clock's worst ends at no clock and is left
# unexplained by the sections below, so it stops the check.
foreach delay {max min} {
    set clock_worst [lindex $slack($delay,$worst_clock($delay)) 0]
    if {abs($design_worst($delay) - $clock_worst) > 1e-4} {
        puts "Error: $delay worst slack $design_worst($delay) ns ends at no clock (clock worst $clock_worst ns)"
        exit 1
    }
}

# ===========================================================================
# Report
# ===========================================================================
set pass [expr {$annotated >= $::env(CHECK_MIN_ANNOTATED)
                && $design_worst(max) >= 0 && $design_worst(min) >= 0}]

set report [open $::env(CHECK_REPORT).new w]
puts $report [format "%-28s %s"   mode               $::env(CHECK_MODE)]
puts $report [format "%-28s %s"   corner             $corner]
puts $report [format "%-28s %s"   sdc                [file tail $::env(CHECK_SDC)]]
puts $report [format "%-28s %s"   clocks             [join $clocks]]
foreach instance $instances {
    puts $report [format "%-28s %d" "cells $instance" $block_cells($instance)]
}
puts $report [format "%-28s %d"   drivers            $drivers]
puts $report [format "%-28s %d"   unannotated        [expr {$unannotated + $partial}]]
puts $report [format "%-28s %.2f" annotated_pct      [expr {100 * $annotated}]]
puts $report [format "%-28s %.2f" min_annotated_pct  [expr {100 * $::env(CHECK_MIN_ANNOTATED)}]]
foreach delay {max min} check {setup hold} {
    puts $report [format "%-28s %8.3f" "${check}_wns_ns all" $design_worst($delay)]
    puts $report [format "%-28s %8.3f" "${check}_tns_ns all" $design_total($delay)]
    foreach clock $clocks {
        lassign $slack($delay,$clock) wns tns count
        puts $report [format "%-28s %8.3f" "${check}_wns_ns $clock" $wns]
        puts $report [format "%-28s %8.3f" "${check}_tns_ns $clock" $tns]
        puts $report [format "%-28s %8d"   "${check}_failing $clock" $count]
    }
    lassign $slack($delay,$worst_clock($delay)) wns tns count from to
    puts $report [format "%-28s %s" "${check}_worst_clock" $worst_clock($delay)]
    puts $report [format "%-28s %s" "${check}_worst_start" $from]
    puts $report [format "%-28s %s" "${check}_worst_end"   $to]
}
puts $report [format "%-28s %.1f" run_s [expr {([clock milliseconds] - $start_time) / 1000.0}]]
puts $report [format "%-28s %s"   result [expr {$pass ? "pass" : "FAIL"}]]
close $report
file rename -force $::env(CHECK_REPORT).new $::env(CHECK_REPORT)

foreach delay {max min} check {setup hold} {
    report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded \
        > [file rootname $::env(CHECK_REPORT)].$check.rpt
}

set reasons {}
if {$annotated < $::env(CHECK_MIN_ANNOTATED)} {
    lappend reasons "[format %.2f [expr {100 * $annotated}]]% of drivers annotated"
}
if {$design_worst(max) < 0} { lappend reasons "setup slack [format %.3f $design_worst(max)] ns" }
if {$design_worst(min) < 0} { lappend reasons "hold slack [format %.3f $design_worst(min)] ns" }
if {[llength $reasons]} {
    puts "Error: $::env(CHECK_MODE) at $corner fails on [join $reasons {, }]"
    exit 1
}
