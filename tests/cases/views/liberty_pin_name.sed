# ---------------------------------------------------------------------------
# liberty_pin_name.sed
# Top timing model with rd0_axis_tlast renamed
# ---------------------------------------------------------------------------
# The pin check must fail: the netlist's rd0_axis_tlast is missing from the
# model, and the model has a pin that the netlist does not.

s/pin("rd0_axis_tlast")/pin("rd0_axis_last")/
