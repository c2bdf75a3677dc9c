# ---------------------------------------------------------------------------
# long_read_budget.sdc
# Functional constraints with the read streams' budget at 7.0 ns
# ---------------------------------------------------------------------------
# The outside then takes nearly the whole fabric period, which leaves no
# window for the west port registers, so the flat clock check must fail.

source [file join [file dirname [info script]] .. .. .. constraints portolan_tmo func.sdc]

set_input_delay {*}$fabric_outside -max 7.0 $read_inputs
