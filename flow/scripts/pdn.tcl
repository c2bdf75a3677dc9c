# ---------------------------------------------------------------------------
# pdn.tcl
# Power grid of the level
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
open_stage

source [file join [file dirname $::env(FLOW_SETTINGS)] pdn.tcl]
pdngen

check_supplies pdn

save_stage pdn
check_margin pdn registers
