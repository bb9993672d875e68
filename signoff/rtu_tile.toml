# Olivewood-RTU tile: sign-off configuration
include = "signoff/rtu_tile.limits.toml"
design = "designs/rtu_tile.json"

[files]
synth = "build/rtu_tile/synth.v"
odb = "build/rtu_tile/final.odb"
gds = "build/rtu_tile/final.gds"

# partition budgets: the spine register and up to 600 um of row wire take 60% of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["flow/constraints/rtu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rtu_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and the chain stitched by the flow after synthesis"
