# ---------------------------------------------------------------------------
# synth.tcl
# Synthesis of one level at the slow corner
# ---------------------------------------------------------------------------
# gatesyn tools/synth.tcl TOP TECH_TCL SETTINGS SDC OUT_DIR FILE_LIST

lassign $argv top tech_file settings_file sdc_file out_dir file_list
source $tech_file
source $settings_file
file mkdir $out_dir/reports

# Libraries and technology
read_liberty -dont_use $tech(dont_use_synth) {*}$tech(lib,slow)
read_lef -tech {*}$tech(tech_lef)
read_lef -library {*}$tech(cell_lef) {*}$tech(macro_lef)
set_thread_count 4

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_tie_cells -high $tech(tie_high) -low $tech(tie_low)

# Sources
set sources {}
foreach line [split [string trim [read [set handle [open $file_list]]]] "\n"] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $handle
read_rtl -top $top {*}$sources
link_design $top

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, also those held open
# (the filter warns that registers have no cell yet, which is harmless here)
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v

# Reports
report_results                > $out_dir/reports/synth.results.rpt
report_estimate -path_count 4 > $out_dir/reports/synth.estimate.rpt
report_cell_usage -flat       > $out_dir/reports/synth.usage.rpt
report_checks -path_count 20  > $out_dir/reports/synth.timing.rpt
report_check_types -violators > $out_dir/reports/synth.drv.rpt

# Setup margin of the stage, on the estimate of the layout that the netlist
# was built for.  The plain netlist timing has minimum-size gates and no
# repair, so it is reported beside it only.
set handle [open $out_dir/reports/synth.estimate.rpt]
set estimate {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^Path from .*, slack (-?[0-9.]+)$} $line -> slack]} { lappend estimate $slack }
}
close $handle
if {![llength $estimate]} {
    puts stderr "synthesis: the layout estimate holds no timed path"
    exit 1
}
set wns [tcl::mathfunc::min {*}$estimate]
set summary [open $out_dir/reports/synth.summary.rpt w]
puts $summary [format "%-24s %s" stage synthesis]
puts $summary [format "%-24s %s" margin_paths estimate]
puts $summary [format "%-24s %.3f" wns_ns $wns]
puts $summary [format "%-24s %.3f" netlist_wns_ns [worst_slack -max]]
puts $summary [format "%-24s %.3f" netlist_tns_ns [total_negative_slack -max]]
puts $summary [format "%-24s %.3f" margin_ns $margin(synth)]
close $summary
if {$wns < $margin(synth)} {
    puts stderr "synthesis: worst setup slack $wns ns misses the stage margin $margin(synth) ns"
    exit 1
}
