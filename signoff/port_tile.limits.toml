# Port tile: the specification's limits for one hard tile, placed eight times.
kind = "block"
kit = "asap7"
cells = 44000                  # twice the tile's planned 22,000 synthesized cells

[limits]
ir_drop_pct = 0.5              # tile share of 3% at 1.25x full load (2.4% at the simulated full load)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
