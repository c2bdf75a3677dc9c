# ---------------------------------------------------------------------------
# liberty_share.tcl
# Setup slack under two standard-cell Liberty revisions
# ---------------------------------------------------------------------------
# One routed level a session, at the slow corner in functional mode.  The
# level is timed twice in one session, as two corners of the timer: kit
# reads the technology set-up's slow libraries, alternate reads the same
# list with the standard-cell entry replaced by CHECK_ALT_LIB.  The entry
# replaced is the one whose Liberty library name equals that of
# CHECK_ALT_LIB.  CHECK_LIBS adds Liberty files to both corners, such as a
# hardened block's slow view at the top.
#
# The first library read links the design, and each corner then maps every
# cell by name onto its own library.  Both corners read the same SPEF and
# the same constraints, so a difference in slack is the libraries' alone.
#
# The report holds the worst CHECK_PATHS endpoints by kit slack; every
# late-checked endpoint (setup, recovery and output) goes with both
# slacks to REPORT_ROOT.endpoints.tsv.

foreach variable {CHECK_TECH CHECK_DB CHECK_SDC CHECK_SPEF CHECK_ALT_LIB CHECK_REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "Error: $variable is not set"
        exit 1
    }
}
foreach {variable default} {CHECK_LIBS {} CHECK_PATHS 20} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        set ::env($variable) $default
    }
}
foreach variable {CHECK_TECH CHECK_DB CHECK_SDC CHECK_SPEF CHECK_ALT_LIB} {
    if {![file isfile $::env($variable)] || [file size $::env($variable)] == 0} {
        puts "Error: no file $::env($variable) ($variable)"
        exit 1
    }
}
foreach lib $::env(CHECK_LIBS) {
    if {![file isfile $lib] || [file size $lib] == 0} {
        puts "Error: no file $lib (CHECK_LIBS)"
        exit 1
    }
}
if {![string is integer -strict $::env(CHECK_PATHS)] || $::env(CHECK_PATHS) < 1} {
    puts "Error: CHECK_PATHS is $::env(CHECK_PATHS), not a positive count"
    exit 1
}
set report_root [file rootname $::env(CHECK_REPORT)]
file delete -force $::env(CHECK_REPORT) $report_root.endpoints.tsv
set start_time [clock milliseconds]
set path_count $::env(CHECK_PATHS)
set corners    {kit alternate}

# ===========================================================================
# Library lists
# ===========================================================================
# Liberty library name and cell names, from the file's text
proc liberty_contents {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> name]} {
        puts "Error: $file holds no Liberty library"
        exit 1
    }
    set cells {}
    foreach {match cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
        lappend cells $cell
    }
    list $name $cells
}

source $::env(CHECK_TECH)
if {![info exists tech(lib,slow)] || ![llength $tech(lib,slow)]} {
    puts "Error: the technology set-up has no slow libraries"
    exit 1
}
lassign [liberty_contents $::env(CHECK_ALT_LIB)] alt_name alt_cells
set libs(kit)       {}
set libs(alternate) {}
set replaced        {}
foreach lib $tech(lib,slow) {
    lassign [liberty_contents $lib] name cells
    lappend libs(kit) $lib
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
foreach corner $corners {
    lappend libs($corner) {*}$::env(CHECK_LIBS)
}

# ===========================================================================
# Routed database and corners
# ===========================================================================
define_corners {*}$corners
foreach corner $corners {
    foreach lib $libs($corner) { read_liberty -corner $corner $lib }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "Error: $::env(CHECK_DB) holds no block"
    exit 1
}

# A cell that the replaced library gives and the alternate lacks would be
# timed from the kit's tables in both corners.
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
set cells_compared [llength [lmap master [dict keys $used] {
    if {$master in $kit_cells} { set master } else continue
}]]

# The SPEF must be of this design, or its nets go unannotated unnoticed
set handle [open $::env(CHECK_SPEF)]
set header [read $handle 4096]
close $handle
if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> spef_design]} {
    puts "Error: $::env(CHECK_SPEF) has no *DESIGN line"
    exit 1
}
if {$spef_design ne [$block getName]} {
    puts "Error: $::env(CHECK_SPEF) is of $spef_design, the database of [$block getName]"
    exit 1
}

proc read_parasitics {} {
    if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
        puts "Error: SPEF not read: $message"
        exit 1
    }
}

# ===========================================================================
# Constraints
# ===========================================================================
# As in the flat checks: port budgets count from the built tree, and the
# SPEF is read again after the SDC, whose output loads are not timed
# until it is.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Parasitic annotation, the same file in both corners
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts $annotation
    puts "Error: no driver counts in the parasitic annotation report"
    exit 1
}

# ===========================================================================
# Slack by endpoint
# ===========================================================================
# The worst late path to each endpoint, over every path group
proc endpoint_slacks {corner} {
    set slacks [dict create]
    foreach end [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000000 \
                     -endpoint_path_count 1] {
        set pin   [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $slacks $pin] || [dict get $slacks $pin] > $slack} {
            dict set slacks $pin [list $slack [get_full_name [get_property $end startpoint]]]
        }
    }
    return $slacks
}

foreach corner $corners {
    set worst($corner) [worst_slack -max -scene $corner]
    set total($corner) [total_negative_slack -max -scene $corner]
    set slacks($corner) [endpoint_slacks $corner]
    if {![dict size $slacks($corner)]} {
        puts "Error: no late path at corner $corner"
        exit 1
    }
}

# Both corners hold the same endpoints, since only tables differ
set kit_only       [lmap pin [dict keys $slacks(kit)] {
    if {![dict exists $slacks(alternate) $pin]} { set pin } else continue
}]
set alternate_only [lmap pin [dict keys $slacks(alternate)] {
    if {![dict exists $slacks(kit) $pin]} { set pin } else continue
}]
if {[llength $kit_only] || [llength $alternate_only]} {
    puts "Error: [llength $kit_only] endpoints timed only at kit, [llength $alternate_only] only at alternate"
    exit 1
}

set rows {}
dict for {pin figures} $slacks(kit) {
    lassign $figures kit_slack start
    set alternate_slack [lindex [dict get $slacks(alternate) $pin] 0]
    lappend rows [list $pin $kit_slack $alternate_slack [expr {$kit_slack - $alternate_slack}] $start]
}
set rows [lsort -real -index 1 [lsort -index 0 $rows]]
set differences [lmap row $rows { lindex $row 3 }]
set worst_rows  [lrange $rows 0 [expr {$path_count - 1}]]
set mean_worst  [expr {[tcl::mathop::+ {*}[lmap row $worst_rows { lindex $row 3 }]] / [llength $worst_rows]}]

# ===========================================================================
# Report
# ===========================================================================
set report [open $::env(CHECK_REPORT).new w]
puts $report [format "%-28s %s"    database            [file tail $::env(CHECK_DB)]]
puts $report [format "%-28s %s"    sdc                 [file tail $::env(CHECK_SDC)]]
puts $report [format "%-28s %s"    spef                [file tail $::env(CHECK_SPEF)]]
puts $report [format "%-28s %s"    kit_lib             [lindex $replaced 0]]
puts $report [format "%-28s %s"    alternate_lib       $::env(CHECK_ALT_LIB)]
puts $report [format "%-28s %s"    extra_libs          [expr {[llength $::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : "none"}]]
puts $report [format "%-28s %d"    cell_types_compared $cells_compared]
puts $report [format "%-28s %d"    unannotated         [expr {$unannotated + $partial}]]
puts $report [format "%-28s %d"    endpoints           [llength $rows]]
foreach corner $corners {
    puts $report [format "%-28s %8.3f" "setup_wns_ns $corner" $worst($corner)]
    puts $report [format "%-28s %8.3f" "setup_tns_ns $corner" $total($corner)]
}
puts $report [format "%-28s %8.3f" "wns_difference_ns"        [expr {$worst(kit) - $worst(alternate)}]]
puts $report [format "%-28s %8.3f" "worst_${path_count}_mean_difference_ns" $mean_worst]
puts $report [format "%-28s %8.3f" "min_difference_ns"        [tcl::mathfunc::min {*}$differences]]
puts $report [format "%-28s %8.3f" "max_difference_ns"        [tcl::mathfunc::max {*}$differences]]
puts $report [format "%-28s %.1f"  run_s [expr {([clock milliseconds] - $start_time) / 1000.0}]]
puts $report ""
puts $report "# Worst $path_count endpoints by kit slack; difference is kit minus alternate"
puts $report [format "%-4s %9s %9s %9s  %-s" rank kit_ns alt_ns diff_ns "endpoint  (startpoint)"]
set rank 0
foreach row $worst_rows {
    lassign $row pin kit_slack alternate_slack difference start
    puts $report [format "%-4d %9.4f %9.4f %9.4f  %s  (%s)" [incr rank] $kit_slack $alternate_slack $difference $pin $start]
}
close $report

set table [open $report_root.endpoints.tsv.new w]
puts $table [join {endpoint kit_slack_ns alternate_slack_ns difference_ns startpoint} \t]
foreach row $rows {
    lassign $row pin kit_slack alternate_slack difference start
    puts $table [join [list $pin [format %.6f $kit_slack] [format %.6f $alternate_slack] \
                           [format %.6f $difference] $start] \t]
}
close $table
file rename -force $report_root.endpoints.tsv.new $report_root.endpoints.tsv
file rename -force $::env(CHECK_REPORT).new $::env(CHECK_REPORT)

foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded \
        -fields {capacitance slew} -digits 4 > $report_root.$corner.rpt
}
