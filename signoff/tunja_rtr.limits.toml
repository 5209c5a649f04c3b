# Tunja-RTR top: the specification's limits for the top level.
kind = "block"
kit = "asap7"
cells = 94000                  # twice the top's 47,215 synthesized cells of its own, the planned 17,000 corrected at
                               # the first synthesis (the whole router is 192,654 placed cells against about 193,000)

[limits]
ir_drop_pct = 1.9              # top share of 3% at 1.25x full load (2.4% at the simulated full load)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "express_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "local_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_port_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_head_latency_cycles"
max = 6

[[goal]]
figure = "bench_probe_update_cycles"
max = 12

# Outline at RTL freeze: the 2:1 die that two rows of four tiles at 58% utilization give, with
# channels at their 12 um limit, the 24 um fuse column and 4 um edges (4 + 4 x 99.8 + 3 x 12 + 24 um
# wide, half that high).
[[goal]]
figure = "die_area_um2"
max = 107300
