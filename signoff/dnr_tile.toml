include = "signoff/dnr_tile.limits.toml"
design = "designs/dnr_tile.json"

[files]
synth = "build/dnr_tile/1_synth.v"
def = "build/dnr_tile/6_final.def"
gds = "build/dnr_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dnr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dnr_tile_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chain is stitched after global placement"

# Port budgets of the tile, derived from the top's wires
[[timing.port]]
name = ["wt_in_*"]
modes = ["func", "shift"]
input_ns = [0.02, 0.41]

[[timing.port]]
name = ["wt_out_*"]
modes = ["func", "shift"]
output_ns = [-0.03, 0.41]

[[timing.port]]
name = ["act_data*", "rst_n"]
modes = ["func", "shift"]
input_ns = [0.02, 0.36]

[[timing.port]]
name = ["res_data*", "res_valid"]
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The top's schedule sends no parameter word inside a group and no group
# that mixes narrow and wide words, so the tile's own bench drives those.
[[extra_bench]]
top = "dnr_tile_tb"
files = ["tb/dnr_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3 +words=144 +groups=40"]
