# ---------------------------------------------------------------------------
# netlist.tcl
# Gate netlist of one saved stage
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
read_db $::env(FLOW_IN)
write_verilog $out_dir/[file rootname [file tail $::env(FLOW_IN)]].v
