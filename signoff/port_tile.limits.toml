# Port tile: the specification's limits for one hard tile, placed eight times.
kind = "block"
kit = "asap7"
cells = 26400                  # twice the tile's 13,195 synthesized cells at VC_DEPTH 6, the planned 22,000
                               # corrected at the first synthesis with the sizing parameter at its upper end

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

# Outline at RTL freeze: the tile's cells at 58% of its core, with the core margin, and about 2% of
# room over the routed tile's 6,089 um2 for a small change at the same utilization.
[[goal]]
figure = "die_area_um2"
max = 6200
