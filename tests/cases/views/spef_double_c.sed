# ---------------------------------------------------------------------------
# spef_double_c.sed
# SPEF with its capacitance unit doubled
# ---------------------------------------------------------------------------
# Every wire carries twice the capacitance that the model was written
# with, so the flat check must fail on the stream ports' slacks.

0,/^\*C_UNIT / s/^\*C_UNIT .*/*C_UNIT 2 PF/
