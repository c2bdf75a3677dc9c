# ---------------------------------------------------------------------------
# port_exception.sdc
# A false path to a stream output, added after the functional SDC
# ---------------------------------------------------------------------------
# A timing model would lose it and time the port's path that the block's
# own SDC does not, so the exceptions check must fail on that port.

# Case only, no design intent
set_false_path -to [get_ports wr0_axis_tvalid]
