# Portolan-TMO top level: the specification's limits

kind = "block"
kit  = "ihp-sg13g2"

# Planned size, corrected at RTL freeze to the full-size synthesis of the
# frozen RTL (49,490 cells with the engines as blocks); first estimate 17,000
cells = 50000

[limits]
# Static drop, the top's share of the 3% a rail (each engine takes 2.0%)
ir_drop_pct = 1.0

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

# Core clock, 115 MHz
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.26]

# Fabric clock for the DMA streams, 133 MHz, asynchronous to the core clock
[[timing.clock]]
name           = "fabric_clk"
modes          = ["func"]
period_ns      = 7.518
uncertainty_ns = [0.05, 0.23]

# Scan shift, 25 MHz on both functional clock ports
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# Read streams and configuration, west edge
[[timing.port]]
name      = ["rd*"]
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

# Write streams, east edge
[[timing.port]]
name      = ["wr*"]
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Other functional ports, such as status outputs, as a share of their clock's period
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Neighbouring blocks' drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# Sustained throughput over a frame with splat traffic
[[goal]]
figure = "bench_pixels_per_clock"
min    = 2.6

# Outline at RTL freeze: 52% utilization of the top's synthesized cells and
# SRAMs (2,075,663 um2) beside four engine outlines, 7,144.3 x 1,587.6 um
[[goal]]
figure = "die_area_um2"
max    = 11400000

# The 4.5:1 rectangle between the sensor front end and the reference buffers
[[goal]]
figure = "die_aspect_ratio"
value  = "die_width_um / die_height_um"
min    = 4.45
max    = 4.55
