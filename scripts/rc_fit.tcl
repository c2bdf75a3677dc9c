# ---------------------------------------------------------------------------
# rc_fit.tcl
# Layer RC of the estimates against extraction
# ---------------------------------------------------------------------------
# One routed level a session, at the slow corner in functional mode.  The
# estimate is the flow's own: the platform's layer values, then the level's
# fitted ones (CHECK_LAYER_RC, the flow's flow/LEVEL/layer_rc.tcl), on the
# global routes kept in the database.  CHECK_SET_RC and CHECK_RCX_RULES
# replace the technology set-up's files, and CHECK_LIBS adds Liberty
# files, where they are not empty.
#
# A layer's capacitance is judged where it holds CHECK_MIN_LAYER_SHARE of
# the routed length, and its resistance where it holds that share of the
# estimate's wire resistance: a layer that adds almost no resistance (the
# top's thick TopMetal1) leaves its resistance unresolved by the fit, and
# an error there cannot move a path's delay.
#
# The estimate and extraction give each cut its own kit value, and only the
# least-squares fit below prices every via at the Via1 value.  The slack
# that the vias carry on each compared path is measured by a second
# estimate with free cuts and reported, not judged: the path agreement
# above already holds the vias at their own values.

foreach variable {CHECK_TECH CHECK_LEVEL CHECK_DB CHECK_SDC CHECK_MAX_FIT_ERROR CHECK_MIN_LAYER_SHARE
                  CHECK_PATHS CHECK_MAX_SLACK_SHARE CHECK_WORK CHECK_REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "Error: $variable is not set"
        exit 1
    }
}
source $::env(CHECK_TECH)
source [file join [file dirname [info script]] .. flow scripts corner_rc.tcl]
foreach {variable key} {CHECK_SET_RC set_rc CHECK_RCX_RULES rcx_rules} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        set ::env($variable) [lindex $tech($key) 0]
    }
}
if {![info exists ::env(CHECK_LIBS)]} { set ::env(CHECK_LIBS) {} }
foreach variable {CHECK_DB CHECK_SDC CHECK_SET_RC CHECK_RCX_RULES} {
    if {![file isfile $::env($variable)] || [file size $::env($variable)] == 0} {
        puts "Error: no file $::env($variable) ($variable)"
        exit 1
    }
}
foreach lib $::env(CHECK_LIBS) {
    if {![file isfile $lib]} {
        puts "Error: no file $lib (CHECK_LIBS)"
        exit 1
    }
}
file delete -force $::env(CHECK_REPORT)
file mkdir $::env(CHECK_WORK)
set start_time [clock milliseconds]
set work       $::env(CHECK_WORK)
set path_count $::env(CHECK_PATHS)

# ===========================================================================
# Routed database and constraints
# ===========================================================================
# Both corners, as the flow's stages from the tree on load them: the
# estimate of a two-corner session is the one that those stages time.
# CHECK_LIBS gives the slow views, and each has its fast view beside it.
define_corners slow fast
foreach corner {slow fast} {
    set libs $tech(lib,$corner)
    foreach lib $::env(CHECK_LIBS) {
        set view [string map [list _slow.lib _$corner.lib] $lib]
        if {![file isfile $view]} {
            puts "Error: no file $view (CHECK_LIBS, $corner corner)"
            exit 1
        }
        lappend libs $view
    }
    foreach lib $libs { read_liberty -corner $corner $lib }
}
rc_corners {slow fast}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "Error: $::env(CHECK_DB) holds no block"
    exit 1
}
# The port budgets' reference register is chosen here, once, so both runs
# below time the ports from the same register.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {![info exists ::env(CHECK_LAYER_RC)]} { set ::env(CHECK_LAYER_RC) {} }
set rc_files [list $::env(CHECK_SET_RC)]
if {$::env(CHECK_LAYER_RC) ne ""} {
    if {![file isfile $::env(CHECK_LAYER_RC)]} {
        puts "Error: no file $::env(CHECK_LAYER_RC) (CHECK_LAYER_RC)"
        exit 1
    }
    lappend rc_files $::env(CHECK_LAYER_RC)
} else {
    # The platform's values alone carry no clock factor
    set clock_c_factor 1.0
}

# One set of wire values on every corner, capacitance at scale times
# factor, and cuts at the kit's LEF values times via_scale, in the
# estimate and in extraction, as the flow and sign-off take them
proc set_check_values {via_scale scale factor} {
    global rc_files tech rc_corners
    set corners $rc_corners
    set rc_corners [list {} $scale]
    source_scaled_rc $rc_files $factor
    set rc_corners $corners
    foreach {layer ohms} [join $tech(cut_rc)] {
        if {$layer eq "Cont"} continue
        set_layer_rc -via $layer -resistance [expr {$via_scale * $ohms / 1000.0}]
    }
}
set_check_values 1.0 $rc_scale(slow) 1.0
foreach {layer ohms} [join $tech(cut_rc)] {
    if {$layer eq "Cont"} continue
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ===========================================================================
# Layer values in force
# ===========================================================================
# The table gives three digits, so a factor below reads to about 0.5%.
with_output_to_variable text { report_layer_rc }
set layers {}
foreach {line name resistance capacitance} \
    [regexp -all -inline -line {^\s*(\S+)\s*\|\s*([-0-9.eE+]+)\s*\|\s*([-0-9.eE+]+)\s*$} $text] {
    lappend layers $name
    set unit_r($name) [expr {$resistance * 1000.0}]
    set unit_c($name) $capacitance
}
set via_r {}
set via_layers {}
foreach {line name resistance} [regexp -all -inline -line {^\s*(\S+)\s*\|\s*([-0-9.eE+]+)\s*$} $text] {
    lappend via_r $resistance
    lappend via_layers $name
}
if {![llength $layers] || ![llength $via_r]} {
    puts $text
    puts "Error: no layer or via values in the layer RC report"
    exit 1
}
# Signal wires of both levels change layer through Via1 to Via4, whose
# values are equal; the top's few TopVia1 cuts are priced at that value in
# the fit, while the estimate and extraction take each cut's own value.
set unit_via [expr {1000.0 * [lindex $via_r 0]}]

# ===========================================================================
# Routed length by layer
# ===========================================================================
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        lappend nets [$net getName]
    }
}
if {![llength $nets]} {
    puts "Error: $::env(CHECK_DB) holds no routed signal net"
    exit 1
}
report_wire_length -net $nets -detailed_route -verbose -file $work/wires.txt

# Lines are "drt: NAME TOTAL PINS VIAS" and one length a layer, as the
# header names them.  Names are compared without their escapes, which the
# SPEF puts on more characters.
set handle [open $work/wires.txt]
set header [gets $handle]
set columns [lrange $header 5 end]
foreach name $columns {
    if {![regexp {^(.+)_wl$} $name -> layer] || $layer ni $layers} {
        puts "Error: wire length column $name names no layer of the layer RC report"
        exit 1
    }
}
set wire_layers [lmap name $columns { string range $name 0 end-3 }]
set unparsed 0
while {[gets $handle line] >= 0} {
    set fields [split [string trim $line]]
    set count [llength $wire_layers]
    if {[lindex $fields 0] ne "drt:" || [llength $fields] < $count + 5} {
        incr unparsed
        continue
    }
    set name [string map {\\ ""} [join [lrange $fields 1 end-[expr {$count + 3}]] " "]]
    set wire($name) [concat [lindex $fields end-$count] [lrange $fields end-[expr {$count - 1}] end]]
}
close $handle
if {$unparsed} {
    puts "Error: $unparsed unparsed lines in $work/wires.txt"
    exit 1
}
if {[array size wire] != [llength $nets]} {
    puts "Error: wire lengths of [array size wire] nets for [llength $nets] routed nets"
    exit 1
}

# ===========================================================================
# SPEF totals
# ===========================================================================
# {net {capacitance resistance}}: the net's total capacitance and the sum
# of its resistors, in pF and ohm
proc spef_totals {file} {
    set handle [open $file]
    set names [dict create]
    set totals [dict create]
    set section ""
    set net ""
    set c_scale 0
    set r_scale 0
    set unparsed 0
    while {[gets $handle line] >= 0} {
        if {[string index $line 0] eq "*"} {
            set fields [regexp -all -inline {\S+} $line]
            switch -- [lindex $fields 0] {
                *C_UNIT {
                    set c_scale [expr {[lindex $fields 1] * [dict get {PF 1.0 FF 1e-3} [lindex $fields 2]]}]
                }
                *R_UNIT {
                    set r_scale [expr {[lindex $fields 1] * [dict get {OHM 1.0 KOHM 1e3} [lindex $fields 2]]}]
                }
                *NAME_MAP { set section map }
                *D_NET {
                    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
                        puts "Error: unparsed net line in $file: $line"
                        exit 1
                    }
                    set key [lindex $fields 1]
                    set net [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
                    dict set totals $net [list [expr {[lindex $fields 2] * $c_scale}] 0.0]
                    set resistance 0.0
                    set section net
                }
                *RES { set section res }
                *CAP - *CONN { set section net }
                *END {
                    dict set totals $net [list [lindex [dict get $totals $net] 0] $resistance]
                    set section ""
                }
                default {
                    if {$section eq "map" && [regexp {^\*[0-9]+$} [lindex $fields 0]]} {
                        dict set names [lindex $fields 0] [string map {\\ ""} [join [lrange $fields 1 end] " "]]
                    } elseif {$section eq "map"} {
                        set section ""
                    }
                }
            }
        } elseif {$section eq "res"} {
            if {[llength $line] == 4 && [string is double -strict [lindex $line 3]]} {
                set resistance [expr {$resistance + [lindex $line 3] * $r_scale}]
            } elseif {[string trim $line] ne ""} {
                incr unparsed
            }
        }
    }
    close $handle
    if {$c_scale == 0 || $r_scale == 0} {
        puts "Error: $file gives no capacitance or resistance unit"
        exit 1
    }
    if {$unparsed} {
        puts "Error: $unparsed unparsed resistor lines in $file"
        exit 1
    }
    return $totals
}

# ===========================================================================
# Setup slack by endpoint
# ===========================================================================
# Worst paths over every group, as {pin slack clock}, and the slack of
# every endpoint, so that each list can be looked up in the other run.
proc worst_endpoints {count} {
    set ends {}
    foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
                     -sort_by_slack] {
        set pin [get_full_name [get_property $end endpoint]]
        set clock [get_property $end endpoint_clock]
        if {![llength $clock]} {
            puts "Error: endpoint $pin has no capture clock, so it has no slack bound"
            exit 1
        }
        lappend ends [list $pin [get_property $end slack] [get_full_name $clock]]
    }
    set worst {}
    set seen [dict create]
    foreach end [lsort -real -index 1 $ends] {
        if {[dict exists $seen [lindex $end 0]]} continue
        dict set seen [lindex $end 0] 1
        lappend worst $end
        if {[llength $worst] == $count} break
    }
    return $worst
}

proc endpoint_slacks {} {
    set slacks [dict create]
    foreach pin [concat [all_registers -data_pins] [all_outputs]] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            dict set slacks [get_full_name $pin] $slack
        }
    }
    return $slacks
}

# ===========================================================================
# Estimate from the global routes
# ===========================================================================
# Every net at the layer values, for the fits, then the flow's estimate,
# which prices clock nets at the level's clock factor
estimate_parasitics -global_routing -spef_file $work/estimate.spef
if {![file isfile $work/estimate_slow.spef]} {
    puts "Error: the estimate wrote no $work/estimate_slow.spef"
    exit 1
}
if {[catch {estimate_global_routes {set_check_values 1.0} $work} message]} {
    puts "Error: $message"
    exit 1
}
set estimate_worst  [worst_endpoints $path_count]
set estimate_slacks [endpoint_slacks]
set estimate_wns    [worst_slack -max]

# Vias' share: the same estimate with every cut free of resistance.  The
# change of an endpoint's slack is what its paths' vias carry, launch and
# capture clock included, which bounds what pricing each cut layer apart
# from Via1 could move.
estimate_global_routes {set_check_values 0.0} $work
set free_via_slacks [endpoint_slacks]
set_check_values 1.0 $rc_scale(slow) 1.0

# ===========================================================================
# Extraction
# ===========================================================================
extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
write_spef $work/extracted_nominal.spef
scale_spef $work/extracted_nominal.spef $work/extracted.spef $rc_scale(slow)
scale_spef $work/extracted_nominal.spef $work/extracted_fast.spef $rc_scale(fast)
read_spef -corner slow $work/extracted.spef
read_spef -corner fast $work/extracted_fast.spef
set extracted_worst  [worst_endpoints $path_count]
set extracted_slacks [endpoint_slacks]
set extracted_wns    [worst_slack -max]

if {[llength $estimate_worst] < $path_count || [llength $extracted_worst] < $path_count} {
    puts "Error: fewer than $path_count timed endpoints"
    exit 1
}

# ===========================================================================
# Slack agreement
# ===========================================================================
# Both runs' worst endpoints are compared, so that an estimate that reads
# too well is caught as surely as one that reads too badly.
set compared [dict create]
foreach end [concat $extracted_worst $estimate_worst] {
    lassign $end pin slack clock
    if {[dict exists $compared $pin]} continue
    if {![dict exists $estimate_slacks $pin] || ![dict exists $extracted_slacks $pin]} {
        puts "Error: endpoint $pin has no setup slack in one of the runs"
        exit 1
    }
    set period [get_property [get_clocks $clock] period]
    set difference [expr {[dict get $estimate_slacks $pin] - [dict get $extracted_slacks $pin]}]
    dict set compared $pin [list $difference [expr {$::env(CHECK_MAX_SLACK_SHARE) * $period}] $clock]
}
set within 0
set near_bound 0
set worst_difference 0.0
set worst_pin ""
dict for {pin figures} $compared {
    lassign $figures difference bound
    if {abs($difference) <= $bound} { incr within }
    if {abs($difference) > 0.75 * $bound && abs($difference) <= $bound} { incr near_bound }
    if {abs($difference) > abs($worst_difference)} {
        set worst_difference $difference
        set worst_pin $pin
    }
}
set extracted_pins [lmap end $extracted_worst { lindex $end 0 }]

# Slack that the vias carry on the compared endpoints, against each
# clock's period
set via_worst 0.0
set via_worst_share 0.0
set via_worst_pin ""
set via_sum 0.0
dict for {pin figures} $compared {
    if {![dict exists $free_via_slacks $pin]} {
        puts "Error: endpoint $pin has no setup slack with free vias"
        exit 1
    }
    set delay [expr {abs([dict get $free_via_slacks $pin] - [dict get $estimate_slacks $pin])}]
    set share [expr {$delay / ([lindex $figures 1] / $::env(CHECK_MAX_SLACK_SHARE))}]
    set via_sum [expr {$via_sum + $delay}]
    if {$share > $via_worst_share} {
        set via_worst $delay
        set via_worst_share $share
        set via_worst_pin $pin
    }
}

# ===========================================================================
# Layer fit
# ===========================================================================
# Extracted net totals are fitted by least squares to the routed length on
# each layer (and, for resistance, the via count).  A layer's factor is the
# estimate's value over the fitted one.
set estimated [spef_totals $work/estimate_slow.spef]
set extracted [spef_totals $work/extracted.spef]

# Solves the normal equations of a least-squares fit by elimination
proc least_squares {rows} {
    set size [expr {[llength [lindex $rows 0]] - 1}]
    for {set i 0} {$i < $size} {incr i} {
        for {set j 0} {$j <= $size} {incr j} { set sum($i,$j) 0.0 }
    }
    foreach row $rows {
        set target [lindex $row end]
        for {set i 0} {$i < $size} {incr i} {
            set x [lindex $row $i]
            if {$x == 0} continue
            for {set j 0} {$j < $size} {incr j} {
                set sum($i,$j) [expr {$sum($i,$j) + $x * [lindex $row $j]}]
            }
            set sum($i,$size) [expr {$sum($i,$size) + $x * $target}]
        }
    }
    for {set i 0} {$i < $size} {incr i} {
        set pivot $i
        for {set k $i} {$k < $size} {incr k} {
            if {abs($sum($k,$i)) > abs($sum($pivot,$i))} { set pivot $k }
        }
        if {$sum($pivot,$i) == 0} { return {} }
        for {set j 0} {$j <= $size} {incr j} {
            lassign [list $sum($i,$j) $sum($pivot,$j)] sum($pivot,$j) sum($i,$j)
        }
        for {set k 0} {$k < $size} {incr k} {
            if {$k == $i} continue
            set factor [expr {$sum($k,$i) / $sum($i,$i)}]
            for {set j $i} {$j <= $size} {incr j} {
                set sum($k,$j) [expr {$sum($k,$j) - $factor * $sum($i,$j)}]
            }
        }
    }
    set solution {}
    for {set i 0} {$i < $size} {incr i} { lappend solution [expr {$sum($i,$size) / $sum($i,$i)}] }
    return $solution
}

# Layers with wire; a layer below the share is reported but not judged
set total_length 0.0
foreach layer $wire_layers { set layer_length($layer) 0.0 }
foreach name [array names wire] {
    foreach layer $wire_layers length [lrange $wire($name) 1 end] {
        set layer_length($layer) [expr {$layer_length($layer) + $length}]
        set total_length [expr {$total_length + $length}]
    }
}
set fitted_layers {}
set total_resistance 0.0
foreach layer $wire_layers {
    if {$layer_length($layer) > 0} { lappend fitted_layers $layer }
    set total_resistance [expr {$total_resistance + $layer_length($layer) * $unit_r($layer)}]
}

set c_rows {}
set r_rows {}
set missing 0
foreach layer $fitted_layers {
    foreach kind {c r} { set dominant($layer,$kind) {0.0 0.0 0} }
}
foreach name [array names wire] {
    if {![dict exists $extracted $name]} {
        incr missing
        continue
    }
    lassign [dict get $extracted $name] capacitance resistance
    set vias [lindex $wire($name) 0]
    set lengths {}
    set net_length 0.0
    set estimate_c 0.0
    set estimate_r [expr {$vias * $unit_via}]
    foreach layer $wire_layers length [lrange $wire($name) 1 end] {
        set net_length [expr {$net_length + $length}]
        set estimate_c [expr {$estimate_c + $length * $unit_c($layer)}]
        set estimate_r [expr {$estimate_r + $length * $unit_r($layer)}]
        if {$layer in $fitted_layers} { lappend lengths $length }
    }
    if {$net_length <= 0} continue
    lappend c_rows [concat $lengths $capacitance]
    lappend r_rows [concat $lengths $vias $resistance]

    # Nets with at least 80% of their length on one layer
    foreach layer $fitted_layers length $lengths {
        if {$length < 0.8 * $net_length} continue
        lassign $dominant($layer,c) estimate_sum extracted_sum count
        set dominant($layer,c) [list [expr {$estimate_sum + $estimate_c}] \
                                    [expr {$extracted_sum + $capacitance}] [incr count]]
        lassign $dominant($layer,r) estimate_sum extracted_sum count
        set dominant($layer,r) [list [expr {$estimate_sum + $estimate_r}] \
                                    [expr {$extracted_sum + $resistance}] [incr count]]
    }
}
if {$missing} {
    puts "Error: $missing routed nets are missing from the extracted SPEF"
    exit 1
}
set c_fit [least_squares $c_rows]
set r_fit [least_squares $r_rows]
if {![llength $c_fit] || ![llength $r_fit]} {
    puts "Error: the layer fit is singular"
    exit 1
}

# Net totals of the global-route estimate against extraction
set totals {0.0 0.0 0.0 0.0}
dict for {name figures} $extracted {
    if {![info exists wire($name)] || ![dict exists $estimated $name]} continue
    lassign $totals estimate_c extracted_c estimate_r extracted_r
    set totals [list [expr {$estimate_c + [lindex [dict get $estimated $name] 0]}] \
                    [expr {$extracted_c + [lindex $figures 0]}] \
                    [expr {$estimate_r + [lindex [dict get $estimated $name] 1]}] \
                    [expr {$extracted_r + [lindex $figures 1]}]]
}

# ===========================================================================
# Report
# ===========================================================================
set bound  $::env(CHECK_MAX_FIT_ERROR)
set reasons {}
set rows {}
foreach layer $fitted_layers fitted_c [lrange $c_fit 0 end] fitted_r [lrange $r_fit 0 end-1] {
    set share [expr {$layer_length($layer) / $total_length}]
    # A fitted value of zero or below leaves the layer unresolved, which
    # fails a judged layer as a missed bound would.
    set factor_c unfit
    set factor_r unfit
    if {$fitted_c > 0} { set factor_c [format %.3f [expr {$unit_c($layer) / $fitted_c}]] }
    if {$fitted_r > 0} { set factor_r [format %.3f [expr {$unit_r($layer) / $fitted_r}]] }
    set share_r [expr {$layer_length($layer) * $unit_r($layer) / $total_resistance}]
    set judged {}
    if {$share >= $::env(CHECK_MIN_LAYER_SHARE)} { lappend judged C }
    if {$share_r >= $::env(CHECK_MIN_LAYER_SHARE)} { lappend judged R }
    foreach kind {C R} factor [list $factor_c $factor_r] {
        if {$kind in $judged && ($factor eq "unfit" || abs($factor - 1.0) > $bound)} {
            lappend reasons "$layer $kind factor $factor"
        }
    }
    lappend rows [list $layer $share $share_r $factor_c $factor_r [expr {[llength $judged] ? [join $judged ,] : "no"}]]
}
if {$within < [dict size $compared]} {
    lappend reasons "[expr {[dict size $compared] - $within}] endpoints outside the slack bound"
}

# Clock factor: extracted wire capacitance of the clock nets over their
# estimate at the layer values
set clock_estimate 0.0
set clock_extracted 0.0
set clock_count 0
foreach net $nets {
    if {[[$block findNet $net] getSigType] ne "CLOCK"} continue
    set key [string map {\\ ""} $net]
    if {![dict exists $estimated $key] || ![dict exists $extracted $key]} {
        puts "Error: clock net $net is missing from the estimate's or the extraction's SPEF"
        exit 1
    }
    set clock_estimate  [expr {$clock_estimate + [lindex [dict get $estimated $key] 0]}]
    set clock_extracted [expr {$clock_extracted + [lindex [dict get $extracted $key] 0]}]
    incr clock_count
}
set clock_c_fit unfit
set clock_c_error 0.0
if {$clock_count && $clock_estimate > 0} {
    set clock_c_fit [format %.3f [expr {$clock_extracted / $clock_estimate}]]
    set clock_c_error [expr {$clock_c_factor / $clock_c_fit - 1.0}]
    if {abs($clock_c_error) > $bound} {
        lappend reasons "clock C factor [format %.3f $clock_c_factor] against fit $clock_c_fit"
    }
}


proc ratio {pair} {
    lassign $pair estimate extracted count
    expr {$extracted > 0 ? [format %.3f [expr {$estimate / $extracted}]] : "-"}
}

set report [open $::env(CHECK_REPORT).new w]
puts $report [format "%-34s %s" level      $::env(CHECK_LEVEL)]
puts $report [format "%-34s %s" database   $::env(CHECK_DB)]
puts $report [format "%-34s %s" layer_rc   [file tail $::env(CHECK_SET_RC)]]
puts $report [format "%-34s %s" level_rc   [expr {$::env(CHECK_LAYER_RC) eq "" ? "none" : $::env(CHECK_LAYER_RC)}]]
puts $report [format "%-34s %s" rules      [file tail $::env(CHECK_RCX_RULES)]]
puts $report [format "%-34s %d" routed_nets [llength $nets]]
puts $report [format "%-34s %.2f" c_scale_slow $rc_scale(slow)]
puts $report ""
puts $report "Layer fit: estimate value over least-squares value (factor), and"
puts $report "Both sides carry the slow corner's capacitance scale; the table's values"
puts $report "are nominal (over the scale), as the layer files give them."
puts $report "estimate over extraction on nets with 80% of their length on the layer."
puts $report "share: of the routed length; share_r: of the estimate's wire resistance;"
puts $report "judged: C where share, R where share_r reaches the minimum share."
puts $report [format "%-10s %6s %9s %9s %8s %7s %7s %8s %7s %8s %7s %6s %6s" layer share \
                  c_pf_um c_fit factor_c ratio_c share_r r_ohm_um r_fit factor_r ratio_r nets judged]
foreach row $rows fitted_c [lrange $c_fit 0 end] fitted_r [lrange $r_fit 0 end-1] {
    lassign $row layer share share_r factor_c factor_r judged
    puts $report [format "%-10s %5.1f%% %9.3e %9.3e %8s %7s %6.2f%% %8.4f %7.4f %8s %7s %6d %6s" $layer \
                      [expr {100 * $share}] [expr {$unit_c($layer) / $rc_scale(slow)}] \
                      [expr {$fitted_c / $rc_scale(slow)}] \
                      $factor_c [ratio $dominant($layer,c)] [expr {100 * $share_r}] \
                      $unit_r($layer) $fitted_r $factor_r \
                      [ratio $dominant($layer,r)] [lindex $dominant($layer,c) 2] $judged]
}
puts $report [format "%-34s %.2f ohm fitted %.2f ohm" via_r $unit_via [lindex $r_fit end]]
puts $report [format "%-34s %.1f" max_fit_error_pct [expr {100 * $bound}]]
puts $report [format "%-34s %.1f" min_layer_share_pct [expr {100 * $::env(CHECK_MIN_LAYER_SHARE)}]]
puts $report [format "%-34s %d" clock_nets $clock_count]
puts $report [format "%-34s %.3f" clock_c_factor $clock_c_factor]
puts $report [format "%-34s %s" clock_c_fit $clock_c_fit]
lassign $totals estimate_c extracted_c estimate_r extracted_r
puts $report [format "%-34s %.3f" global_route_c_ratio [expr {$estimate_c / $extracted_c}]]
puts $report [format "%-34s %.3f" global_route_r_ratio [expr {$estimate_r / $extracted_r}]]
puts $report ""
puts $report [format "%-34s %.3f" estimate_wns_ns  $estimate_wns]
puts $report [format "%-34s %.3f" extracted_wns_ns $extracted_wns]
puts $report [format "%-34s %d"   worst_endpoints  $path_count]
puts $report [format "%-34s %d"   compared_endpoints [dict size $compared]]
puts $report [format "%-34s %d"   within_bound     $within]
puts $report [format "%-34s %d"   between_3_4_pct  $near_bound]
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    puts $report [format "%-34s %.3f" "bound_ns $name" \
                      [expr {$::env(CHECK_MAX_SLACK_SHARE) * [get_property $clock period]}]]
}
puts $report [format "%-34s %.3f %s" worst_difference_ns $worst_difference $worst_pin]
puts $report [format "%-34s %.4f" via_delay_mean_ns [expr {$via_sum / [dict size $compared]}]]
puts $report [format "%-34s %.4f %s" via_delay_worst_ns $via_worst $via_worst_pin]
puts $report [format "%-34s %.2f" via_delay_worst_pct_period [expr {100 * $via_worst_share}]]
puts $report [format "%-34s %.3f" estimate_slack_ns  [dict get $estimate_slacks $worst_pin]]
puts $report [format "%-34s %.3f" extracted_slack_ns [dict get $extracted_slacks $worst_pin]]
puts $report [format "%-34s %s"   worst_in_extracted_list [expr {$worst_pin in $extracted_pins ? "yes" : "no"}]]
if {$within < [dict size $compared]} {
    puts $report [format "%-34s %8s %8s %8s %s" "" estimate extract differ endpoint]
}
dict for {pin figures} $compared {
    lassign $figures difference bound clock
    if {abs($difference) <= $bound} continue
    puts $report [format "%-34s %8.3f %8.3f %8.3f %s" outside_bound [dict get $estimate_slacks $pin] \
                      [dict get $extracted_slacks $pin] $difference $pin]
}
puts $report ""
puts $report [format "%-34s %.1f" run_s [expr {([clock milliseconds] - $start_time) / 1000.0}]]
puts $report [format "%-34s %s"   result [expr {[llength $reasons] ? "FAIL" : "pass"}]]
close $report
file rename -force $::env(CHECK_REPORT).new $::env(CHECK_REPORT)

if {[llength $reasons]} {
    puts "Error: $::env(CHECK_LEVEL) fails on [join $reasons {, }]"
    exit 1
}
