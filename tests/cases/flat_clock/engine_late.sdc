# ---------------------------------------------------------------------------
# engine_late.sdc
# Functional constraints with one engine's clock tree slowed
# ---------------------------------------------------------------------------
# Late delays of the cells in u_engine1 grow by half, which puts about
# 0.5 ns on the clock at its registers, so the flat clock check must fail
# on core_clk skew.

source [file join [file dirname [info script]] .. .. .. constraints portolan_tmo func.sdc]

set_timing_derate -late 1.5 [get_cells u_engine1/*]
