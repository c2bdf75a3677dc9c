# ---------------------------------------------------------------------------
# short_clock.sdc
# Both clocks cut to 1 ns, for the flat check
# ---------------------------------------------------------------------------
# The functional paths cannot meet this period, so the flat timing check
# must fail on setup slack.

create_clock -name core_clk   -period 1.0 [get_ports core_clk]
create_clock -name fabric_clk -period 1.0 [get_ports fabric_clk]

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
