# ---------------------------------------------------------------------------
# picture.tcl
# Layout picture of a DEF
# ---------------------------------------------------------------------------

foreach lef $::env(FLOW_LEF) { read_lef $lef }
read_def $::env(FLOW_IN)
save_image -resolution 2 $::env(FLOW_OUT)
