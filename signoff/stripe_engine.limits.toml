# Stripe engine partition: the specification's limits

kind = "block"
kit  = "ihp-sg13g2"

# Planned size, corrected at RTL freeze to the full-size synthesis of the
# frozen RTL (29,649 cells at 32 tone-curve entries); first estimate 15,000
cells = 30000

[limits]
# Static drop, the engine's share of the 3% a rail (the top takes 1.0%)
ir_drop_pct = 2.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 115 MHz
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.26]

# Scan shift, 25 MHz on the functional clock port
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# Outline at RTL freeze: 53% utilization of the engine's synthesized cells
# and SRAMs (955,389 um2), 1,316.6 x 1,387.3 um
[[goal]]
figure = "die_area_um2"
max    = 1835000
