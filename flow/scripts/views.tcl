# ---------------------------------------------------------------------------
# views.tcl
# Abstract LEF and one corner's timing model
# ---------------------------------------------------------------------------
# One corner a session: with several loaded, a fast view takes the slow
# clock-to-output.  FLOW_CORNER names it, and FLOW_SDC is the functional
# SDC without its driving cells, which would be counted into every arc.

source [file join [file dirname [info script]] common.tcl]
set corner $::env(FLOW_CORNER)
file mkdir $out_dir/views

foreach lib $tech(lib,$corner) { read_liberty $lib }
read_db $::env(FLOW_IN)
read_constraints
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $out_dir/views/$design(top).lef
write_timing_model -library_name $design(top)_$corner -cell_name $design(top) \
    $out_dir/views/$design(top)_$corner.lib
