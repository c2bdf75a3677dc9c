# ---------------------------------------------------------------------------
# netlist_bus.sed
# Top netlist with rd0_axis_tdata one bit short
# ---------------------------------------------------------------------------
# The pin check must fail on rd0_axis_tdata[19], which every view has and
# the netlist does not.

s/^ input \[19:0\] rd0_axis_tdata;/ input [18:0] rd0_axis_tdata;/
