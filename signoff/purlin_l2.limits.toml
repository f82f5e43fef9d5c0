# Purlin-L2 top level: the specification's limits

kind = "block"
kit = "asap7"

# twice the planned 17,000 cells of the top's own logic
cells = 34000

[limits]
# share of the 3% static drop left to the top; each partition takes 1.0%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# core port, adjacent to the core
[[timing.port]]
name = ["core_*"]
modes = ["func"]
input_ns = [0.0, 0.315]
output_ns = [0.0, 0.315]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# mesh port, across the tile channel
[[timing.port]]
name = ["mesh_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained read and full-beat store beats per cycle in one bank, printed by the workload run
[[goal]]
figure = "bench_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_store_beats_per_cycle"
min = 1.0

# isolated hit and probe latencies, printed by the latency run
[[goal]]
figure = "bench_hit_latency_cycles"
max = 10

[[goal]]
figure = "bench_probe_latency_cycles"
max = 16

# die outline at RTL freeze, 926.208 x 453.6 um: four banks and three channels across, two bank rows and the spine up
[[goal]]
figure = "die_area_um2"
max = 420128
