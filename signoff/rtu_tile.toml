# Olivewood-RTU tile: sign-off configuration
include = "signoff/rtu_tile.limits.toml"
design = "designs/rtu_tile.json"

[files]
synth = "build/rtu_tile/synth.v"
odb = "build/rtu_tile/final.odb"
gds = "build/rtu_tile/final.gds"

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
