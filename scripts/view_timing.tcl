# ---------------------------------------------------------------------------
# view_timing.tcl
# Port slacks of the top, flat or by its timing model
# ---------------------------------------------------------------------------
# One corner and one side a session.  Both sides get the same probe
# constraints, so a port's slack differs between them only by the model.

foreach variable {CHECK_TECH CHECK_CORNER CHECK_SIDE CHECK_CLOCKS CHECK_PORT_CLOCK CHECK_PORTS
                  CHECK_CASE CHECK_DERATE CHECK_SLEW CHECK_LOAD CHECK_REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "Error: $variable is not set"
        exit 1
    }
}
set side $::env(CHECK_SIDE)
if {$side eq "flat"} {
    set inputs {CHECK_TOP CHECK_TOP_NETLIST CHECK_TOP_SPEF CHECK_BLOCK CHECK_BLOCK_NETLIST
                CHECK_BLOCK_SPEF CHECK_BLOCK_INSTANCES}
    set files  {CHECK_TECH CHECK_TOP_NETLIST CHECK_TOP_SPEF CHECK_BLOCK_NETLIST CHECK_BLOCK_SPEF}
} elseif {$side eq "model"} {
    set inputs {CHECK_MODEL_LIB CHECK_WRAPPER CHECK_WRAPPER_TOP}
    set files  {CHECK_TECH CHECK_MODEL_LIB CHECK_WRAPPER}
} else {
    puts "Error: CHECK_SIDE is $side, not flat or model"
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

if {$side eq "flat"} {
    foreach lib $tech(lib,$corner) { read_liberty $lib }
    read_verilog $::env(CHECK_BLOCK_NETLIST)
    read_verilog $::env(CHECK_TOP_NETLIST)
    if {![link_design -no_black_boxes $::env(CHECK_TOP)]} {
        puts "Error: $::env(CHECK_TOP) does not link from its netlist and the block netlist"
        exit 1
    }
    foreach instance $::env(CHECK_BLOCK_INSTANCES) {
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
        foreach instance $::env(CHECK_BLOCK_INSTANCES) {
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

set ports [get_ports -quiet $::env(CHECK_PORTS)]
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
set report [open $::env(CHECK_REPORT).new w]
puts $report "# $side $corner"
set missing {}
foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach delay {max min} check {setup hold} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
        } else {
            set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -sort_by_slack]
        }
        if {![llength $paths]} {
            lappend missing "$check $name"
            continue
        }
        puts $report [format "%-6s %-28s %-7s %9.4f" $check $name $direction \
                          [get_property [lindex $paths 0] slack]]
    }
}
close $report
if {[llength $missing]} {
    puts "Error: no timed path for [llength $missing] port checks, such as [join [lrange $missing 0 4] {, }]"
    exit 1
}
file rename -force $::env(CHECK_REPORT).new $::env(CHECK_REPORT)
