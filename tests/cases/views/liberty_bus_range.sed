# ---------------------------------------------------------------------------
# liberty_bus_range.sed
# Top timing model whose wr0_axis_tdata type ends at bit 20
# ---------------------------------------------------------------------------
# Bit 21 keeps its pin group, so the pin check must fail on a bus bit
# outside its type's range.

/^  type ("wr0_axis_tdata")/,/}/ {
  s/bit_width : 22/bit_width : 21/
  s/bit_from : 21/bit_from : 20/
}
