# ---------------------------------------------------------------------------
# lef_direction.sed
# Top abstract with core_rst_n turned into an output
# ---------------------------------------------------------------------------
# The pin check must fail on the direction of core_rst_n.

/^  PIN core_rst_n$/,/^  END core_rst_n$/ s/DIRECTION INPUT/DIRECTION OUTPUT/
