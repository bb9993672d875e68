# Olivewood-RTU tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 56000                      # twice the tile's estimate of 28,000

[limits]
ir_drop_pct = 1.0                  # the tile's share of the 3% budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]
