# ---------------------------------------------------------------------------
# rc_signoff.tcl
# Global-route estimate slack for the sign-off comparison
# ---------------------------------------------------------------------------
# One routed level a session, in functional mode.  The slow corner carries
# the flow's global-route estimate as rc_fit.tcl makes it, with the
# technology set-up's libraries.  Two more corners read that estimate back
# as SPEF, at the slow corner's scale: kit with the same libraries, and
# alternate with the standard-cell entry replaced by CHECK_ALT_LIB
# (sign-off's copy), as in liberty_share.tcl.  Kit against alternate is the
# Liberty's share on identical parasitics, and slow against kit is what the
# SPEF read-back moves.  The fast corner is loaded because the stages from
# the tree on time two corners.
#
# Every late-checked endpoint goes to CHECK_TABLE with its capture clock
# and its slack in the three slow corners.  rc_signoff.py judges it against
# sign-off's endpoint table.

foreach variable {CHECK_TECH CHECK_LEVEL CHECK_DB CHECK_SDC CHECK_ALT_LIB CHECK_WORK CHECK_TABLE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "Error: $variable is not set"
        exit 1
    }
}
foreach variable {CHECK_LIBS CHECK_SET_RC CHECK_LAYER_RC} {
    if {![info exists ::env($variable)]} { set ::env($variable) {} }
}
foreach variable {CHECK_TECH CHECK_DB CHECK_SDC CHECK_ALT_LIB} {
    if {![file isfile $::env($variable)] || [file size $::env($variable)] == 0} {
        puts "Error: no file $::env($variable) ($variable)"
        exit 1
    }
}
file delete -force $::env(CHECK_TABLE)
file mkdir $::env(CHECK_WORK)
set start_time [clock milliseconds]
set work       $::env(CHECK_WORK)
set scripts    [file dirname [info script]]

# ===========================================================================
# Procedures of the other checks
# ===========================================================================
# rc_fit.tcl and liberty_share.tcl run when sourced, so only the named
# procedures are taken from their text.
proc source_procs {file names} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set found {}
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} continue
        if {[regexp {^\s*proc\s+(\S+)\s} $command -> name] && $name in $names} {
            uplevel #0 $command
            lappend found $name
        }
        set command ""
    }
    foreach name $names {
        if {$name ni $found} {
            puts "Error: $file defines no procedure $name"
            exit 1
        }
    }
}

source $::env(CHECK_TECH)
source [file join $scripts .. flow scripts corner_rc.tcl]
source_procs [file join $scripts rc_fit.tcl] {set_check_values}
source_procs [file join $scripts liberty_share.tcl] {liberty_contents endpoint_slacks}

if {$::env(CHECK_SET_RC) eq ""} { set ::env(CHECK_SET_RC) [lindex $tech(set_rc) 0] }
set rc_files [list $::env(CHECK_SET_RC)]
if {$::env(CHECK_LAYER_RC) ne ""} { lappend rc_files $::env(CHECK_LAYER_RC) }
foreach file [concat $rc_files $::env(CHECK_LIBS)] {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "Error: no file $file (CHECK_SET_RC, CHECK_LAYER_RC or CHECK_LIBS)"
        exit 1
    }
}
if {$::env(CHECK_LAYER_RC) eq ""} {
    # The platform's values alone carry no clock factor
    set clock_c_factor 1.0
}

# ===========================================================================
# Library lists
# ===========================================================================
# CHECK_LIBS gives the slow views, and each has its fast view beside it
lassign [liberty_contents $::env(CHECK_ALT_LIB)] alt_name alt_cells
set libs(slow)      {}
set libs(alternate) {}
set replaced        {}
foreach lib $tech(lib,slow) {
    lassign [liberty_contents $lib] name cells
    lappend libs(slow) $lib
    if {$name eq $alt_name} {
        lappend libs(alternate) $::env(CHECK_ALT_LIB)
        lappend replaced $lib
        set kit_cells $cells
    } else {
        lappend libs(alternate) $lib
    }
}
if {[llength $replaced] != 1} {
    puts "Error: [llength $replaced] slow libraries of the technology set-up are named $alt_name, not one"
    exit 1
}
set libs(fast) $tech(lib,fast)
foreach lib $::env(CHECK_LIBS) {
    set view [string map {_slow.lib _fast.lib} $lib]
    if {![file isfile $view]} {
        puts "Error: no file $view (CHECK_LIBS, fast corner)"
        exit 1
    }
    lappend libs(slow) $lib
    lappend libs(alternate) $lib
    lappend libs(fast) $view
}
set libs(kit) $libs(slow)

# ===========================================================================
# Routed database and constraints
# ===========================================================================
# The two read-back corners take the slow corner's capacitance scale
set corners {slow fast kit alternate}
set rc_scale(kit)       $rc_scale(slow)
set rc_scale(alternate) $rc_scale(slow)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $libs($corner) { read_liberty -corner $corner $lib }
}
rc_corners $corners
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "Error: $::env(CHECK_DB) holds no block"
    exit 1
}

# A used cell that the alternate lacks would be timed from the kit's tables
set used {}
foreach inst [$block getInsts] { dict set used [[$inst getMaster] getName] 1 }
set missing {}
foreach master [dict keys $used] {
    if {$master in $kit_cells && $master ni $alt_cells} { lappend missing $master }
}
if {[llength $missing]} {
    puts "Error: $::env(CHECK_ALT_LIB) lacks the used cells [join [lsort $missing] {, }]"
    exit 1
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# ===========================================================================
# Estimate from the global routes
# ===========================================================================
set_check_values 1.0 $rc_scale(slow) 1.0
foreach {layer ohms} [join $tech(cut_rc)] {
    if {$layer eq "Cont"} continue
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
if {[catch {estimate_global_routes {set_check_values 1.0} $work} message]} {
    puts "Error: $message"
    exit 1
}

# ===========================================================================
# Slack by endpoint
# ===========================================================================
# Capture clock of each endpoint's worst late path
proc endpoint_clocks {corner} {
    set clocks [dict create]
    set worst  [dict create]
    foreach end [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000000 \
                     -endpoint_path_count 1] {
        set pin   [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {[dict exists $worst $pin] && [dict get $worst $pin] <= $slack} continue
        dict set worst $pin $slack
        set clock [get_property $end endpoint_clock]
        dict set clocks $pin [expr {[llength $clock] ? [get_full_name $clock] : "-"}]
    }
    return $clocks
}

foreach corner {slow kit alternate} {
    set slacks($corner) [endpoint_slacks $corner]
    set worst($corner)  [worst_slack -max -scene $corner]
    if {![dict size $slacks($corner)]} {
        puts "Error: no late path at corner $corner"
        exit 1
    }
}
set clocks [endpoint_clocks slow]
foreach corner {kit alternate} {
    set only_slow  [lmap pin [dict keys $slacks(slow)] {
        if {![dict exists $slacks($corner) $pin]} { set pin } else continue
    }]
    set only_other [lmap pin [dict keys $slacks($corner)] {
        if {![dict exists $slacks(slow) $pin]} { set pin } else continue
    }]
    if {[llength $only_slow] || [llength $only_other]} {
        puts "Error: [llength $only_slow] endpoints timed only at slow, [llength $only_other] only at $corner"
        exit 1
    }
}

set periods [dict create]
foreach clock [all_clocks] {
    dict set periods [get_full_name $clock] [get_property $clock period]
}

# ===========================================================================
# Endpoint table
# ===========================================================================
set table [open $::env(CHECK_TABLE).new w]
puts $table [join {endpoint clock period_ns slow_slack_ns kit_slack_ns alternate_slack_ns startpoint} \t]
foreach pin [lsort [dict keys $slacks(slow)]] {
    lassign [dict get $slacks(slow) $pin] slack start
    set clock [expr {[dict exists $clocks $pin] ? [dict get $clocks $pin] : "-"}]
    set period [expr {[dict exists $periods $clock] ? [format %.4f [dict get $periods $clock]] : "-"}]
    puts $table [join [list $pin $clock $period [format %.6f $slack] \
                           [format %.6f [lindex [dict get $slacks(kit) $pin] 0]] \
                           [format %.6f [lindex [dict get $slacks(alternate) $pin] 0]] $start] \t]
}
close $table
file rename -force $::env(CHECK_TABLE).new $::env(CHECK_TABLE)

puts [format "%-28s %s" level      $::env(CHECK_LEVEL)]
puts [format "%-28s %s" kit_lib    [lindex $replaced 0]]
puts [format "%-28s %s" alternate  $::env(CHECK_ALT_LIB)]
puts [format "%-28s %d" endpoints  [dict size $slacks(slow)]]
foreach corner {slow kit alternate} {
    puts [format "%-28s %8.3f" "setup_wns_ns $corner" $worst($corner)]
}
puts [format "%-28s %.1f" run_s [expr {([clock milliseconds] - $start_time) / 1000.0}]]
