# Stripe engine partition: the specification's limits

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling: twice the engine's own estimate of 15,000 cells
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
