# ---------------------------------------------------------------------------
# view_timing.tcl
# Port slacks of a level, flat or by its timing model
# ---------------------------------------------------------------------------
# One corner and one side a session.  The flat and model sides get the same
# probe constraints, so a port's slack differs between them only by the
# model.  The sdc side times the flat level with an SDC of the project.

# A level without blocks leaves CHECK_BLOCK_INSTANCES empty
set probe {CHECK_CLOCKS CHECK_PORT_CLOCK CHECK_PORTS CHECK_CASE CHECK_DERATE CHECK_SLEW CHECK_LOAD}
set flat  {CHECK_TOP CHECK_TOP_NETLIST CHECK_TOP_SPEF}
set flat_files {CHECK_TOP_NETLIST CHECK_TOP_SPEF}
set blocks [expr {[info exists ::env(CHECK_BLOCK_INSTANCES)] ? $::env(CHECK_BLOCK_INSTANCES) : ""}]
if {[llength $blocks]} {
    lappend flat CHECK_BLOCK CHECK_BLOCK_NETLIST CHECK_BLOCK_SPEF
    lappend flat_files CHECK_BLOCK_NETLIST CHECK_BLOCK_SPEF
}
foreach variable {CHECK_TECH CHECK_CORNER CHECK_SIDE CHECK_REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "Error: $variable is not set"
        exit 1
    }
}
set side $::env(CHECK_SIDE)
if {$side eq "flat"} {
    set inputs [concat $probe $flat]
    set files  [concat CHECK_TECH $flat_files]
} elseif {$side eq "model"} {
    set inputs [concat $probe {CHECK_MODEL_LIB CHECK_WRAPPER CHECK_WRAPPER_TOP}]
    set files  {CHECK_TECH CHECK_MODEL_LIB CHECK_WRAPPER}
} elseif {$side eq "sdc"} {
    set inputs [concat $flat CHECK_SDC]
    set files  [concat CHECK_TECH CHECK_SDC $flat_files]
} else {
    puts "Error: CHECK_SIDE is $side, not flat, model or sdc"
    exit 1
}
foreach variable $inputs {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "Error: $variable is not set"
        exit 1
    }
}
foreach variable $files {
    if {![file isfile $::env($variable)] || [file size $::env($variable)] == 0} {
        puts "Error: no file $::env($variable) ($variable)"
        exit 1
    }
}
file delete -force $::env(CHECK_REPORT)
set corner $::env(CHECK_CORNER)

# ===========================================================================
# Design
# ===========================================================================
source $::env(CHECK_TECH)
if {![info exists tech(lib,$corner)]} {
    puts "Error: the technology set-up has no corner $corner"
    exit 1
}

if {$side ne "model"} {
    foreach lib $tech(lib,$corner) { read_liberty $lib }
    if {[llength $blocks]} { read_verilog $::env(CHECK_BLOCK_NETLIST) }
    read_verilog $::env(CHECK_TOP_NETLIST)
    if {![link_design -no_black_boxes $::env(CHECK_TOP)]} {
        puts "Error: $::env(CHECK_TOP) does not link from its netlists"
        exit 1
    }
    foreach instance $blocks {
        set cell [get_cells -quiet $instance]
        if {[llength $cell] != 1 || [get_property $cell ref_name] ne $::env(CHECK_BLOCK)} {
            puts "Error: $instance is not an instance of $::env(CHECK_BLOCK)"
            exit 1
        }
    }
    proc read_parasitics {} {
        if {[catch {read_spef $::env(CHECK_TOP_SPEF)} message]} {
            puts "Error: top SPEF not read: $message"
            exit 1
        }
        foreach instance $::blocks {
            if {[catch {read_spef -path $instance $::env(CHECK_BLOCK_SPEF)} message]} {
                puts "Error: block SPEF not read into $instance: $message"
                exit 1
            }
        }
    }
} else {
    read_liberty $::env(CHECK_MODEL_LIB)
    read_verilog $::env(CHECK_WRAPPER)
    if {![link_design -no_black_boxes $::env(CHECK_WRAPPER_TOP)]} {
        puts "Error: $::env(CHECK_WRAPPER_TOP) does not link with the model $::env(CHECK_MODEL_LIB)"
        exit 1
    }
    proc read_parasitics {} {}
}
read_parasitics

# ===========================================================================
# Project SDC
# ===========================================================================
# Every port but the clock sources, as the flat timing check reads the SDC.
# A port without a timed path is written as none.
if {$side eq "sdc"} {
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    read_parasitics
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
    }
    set report [open $::env(CHECK_REPORT).new w]
    puts $report "# sdc $corner [file tail $::env(CHECK_SDC)]"
    set timed 0
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $sources} continue
        set direction [get_property $port direction]
        foreach delay {max min} check {setup hold} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
            } else {
                set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -sort_by_slack]
            }
            if {[llength $paths]} {
                incr timed
                set slack [format %.4f [get_property [lindex $paths 0] slack]]
            } else {
                set slack none
            }
            puts $report [format "%-6s %-28s %-7s %9s" $check $name $direction $slack]
        }
    }
    close $report
    if {!$timed} {
        puts "Error: no port path is timed with $::env(CHECK_SDC)"
        exit 1
    }
    file rename -force $::env(CHECK_REPORT).new $::env(CHECK_REPORT)
    exit 0
}

# ===========================================================================
# Probe constraints
# ===========================================================================
# Clocks at their ports without uncertainty, the same slew at every input
# and the same load at every output.  Port delays are zero from the clock
# port's edge, as the model's arcs count.  Both sides take the SDC's
# derates, as a chip-level run would: the model's setup and hold
# constraints already hold them and its clock-to-output arcs do not.
foreach {clock period} $::env(CHECK_CLOCKS) {
    create_clock -name $clock -period $period [get_ports $clock]
}
foreach {port value} $::env(CHECK_CASE) {
    set_case_analysis $value [get_ports $port]
}
set_input_transition $::env(CHECK_SLEW) [all_inputs]
set_load $::env(CHECK_LOAD) [all_outputs]
set_propagated_clock [all_clocks]
lassign $::env(CHECK_DERATE) early late
set_timing_derate -early $early
set_timing_derate -late  $late

# Clock sources and held ports are left out
set held [dict keys $::env(CHECK_CASE)]
set ports {}
foreach port [get_ports -quiet $::env(CHECK_PORTS)] {
    set name [get_full_name $port]
    if {[dict exists $::env(CHECK_CLOCKS) $name]} continue
    if {$name in $held} continue
    lappend ports $port
}
if {![llength $ports]} {
    puts "Error: no port matches $::env(CHECK_PORTS)"
    exit 1
}
set port_inputs  {}
set port_outputs {}
foreach port $ports {
    if {[get_property $port direction] eq "input"} {
        lappend port_inputs $port
    } else {
        lappend port_outputs $port
    }
}
set_input_delay  0 -clock $::env(CHECK_PORT_CLOCK) $port_inputs
set_output_delay 0 -clock $::env(CHECK_PORT_CLOCK) $port_outputs
read_parasitics

# ===========================================================================
# Port slacks
# ===========================================================================
# A port check without a timed path is written as none: the comparison
# holds both sides to the same ports.
set report [open $::env(CHECK_REPORT).new w]
puts $report "# $side $corner"
set timed 0
foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach delay {max min} check {setup hold} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
        } else {
            set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -sort_by_slack]
        }
        if {[llength $paths]} {
            incr timed
            set slack [format %.4f [get_property [lindex $paths 0] slack]]
        } else {
            set slack none
        }
        puts $report [format "%-6s %-28s %-7s %9s" $check $name $direction $slack]
    }
}
close $report
if {!$timed} {
    puts "Error: no port path is timed"
    exit 1
}
file rename -force $::env(CHECK_REPORT).new $::env(CHECK_REPORT)
