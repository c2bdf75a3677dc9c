# ---------------------------------------------------------------------------
# liberty_cut.sed
# Top timing model cut off after 3000 lines
# ---------------------------------------------------------------------------
# The cell group does not end, so reading the model must stop the check.

3000q
