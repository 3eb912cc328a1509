# Denoiser top level: sequencing, SRAMs, warp and stream interfaces around sixteen hardened tiles.
kind = "block"
kit = "asap7"

# Set at twice the estimated 33,000 cells of the top's own logic, as a ceiling that leaves room for synthesis settings.
cells = 66000

[limits]
# The 3% static drop of each rail is shared between the levels: 1.5% in the top, 1.5% in each tile.
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Every active SRAM is taken at 3 mW for power and drop.
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0

# Core clock, 1.44 GHz at the slow corner.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.694
uncertainty_ns = [0.008, 0.021]

# APB clock, asynchronous to the core clock.
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Scan shift at 100 MHz on every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Pixel and hidden-state streams, in and out.
[[timing.port]]
name = ["s_pix_*", "s_hid_*", "m_pix_*", "m_hid_*"]
modes = ["func"]
input_ns = [0.0, 0.312]
output_ns = [0.0, 0.347]

# Motion-vector stream.
[[timing.port]]
name = ["s_mv_*"]
modes = ["func"]
input_ns = [0.0, 0.278]
output_ns = [0.0, 0.347]

# APB4 register interface, on the APB clock.
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port in scan shift, against the 10 ns shift clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of every port in every mode.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained throughput of the workload run: clock cycles per output pixel.
[[goal]]
figure = "bench_cycles_per_pixel"
max = 40

# Outline frozen with the RTL: 552.960 x 276.480 um, 2:1, the top at 62% utilization.
[[goal]]
figure = "die_area_um2"
max = 152883
