# Denoiser MAC tile: one hardened partition, sixteen instances in the top.
kind = "block"
kit = "asap7"

# Set at twice the estimated 14,500 cells of one tile, as a ceiling that leaves room for synthesis settings.
cells = 29000

[limits]
# The 3% static drop of each rail is shared between the levels: 1.5% in the tile, 1.5% in the top.
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, 1.44 GHz at the slow corner.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.694
uncertainty_ns = [0.008, 0.021]

# Scan shift at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Outline frozen with the RTL: 49.302 x 77.760 um, the tile at 68% utilization.
[[goal]]
figure = "die_area_um2"
max = 3834
