# ---------------------------------------------------------------------------
# synth_units.tcl
# Synthesis of one level with its units kept
# ---------------------------------------------------------------------------
# gatesyn tools/synth_units.tcl TOP TECH_TCL SETTINGS SDC OUT_DIR FILE_LIST UNITS..
#
# Runs the flow's own synth.tcl unchanged, so that libraries, register
# policy, design rules, constraints and margin are those of the flat
# synthesis.  Two of its commands are wrapped, so that the named units stay
# as modules in the netlist and the run takes one thread.

set units [lrange $argv 6 end]
set argv  [lrange $argv 0 5]
if {![llength $units]} {
    puts stderr "synthesis: no unit to keep"
    exit 1
}

# One thread, whatever synth.tcl asks for; the netlist is the same at any count
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} { flow_set_thread_count 1 }

# Units kept as modules, named before the design is linked
rename link_design flow_link_design
proc link_design {args} {
    set_keep_hierarchy {*}$::units
    flow_link_design {*}$args
}

source [file join [file dirname [info script]] synth.tcl]

# Cell usage by module, beside synth.tcl's flat report
report_cell_usage > [lindex $argv 4]/reports/synth.units.usage.rpt
