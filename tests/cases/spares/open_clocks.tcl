# ---------------------------------------------------------------------------
# open_clocks.tcl
# Spare flops with their clock pins left open
# ---------------------------------------------------------------------------

read_db $::env(FLOW_IN)
set opened 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_c*_sdff_* [$inst getName]]} continue
    [$inst findITerm CLK] disconnect
    incr opened
}
if {!$opened} {
    puts "Error: no spare flop in $::env(FLOW_IN)"
    exit 1
}
puts "open_clocks: $opened spare flop clock pins left open"
write_def $::env(FLOW_OUT)/open_clocks.def
