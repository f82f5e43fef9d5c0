# Purlin-L2 bank partition: the specification's limits

kind = "block"
kit = "asap7"

# twice the planned 25,000 cells
cells = 50000

[limits]
# share of the 3% static drop left to the partition; the top takes 2.0%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# macro power estimates from the specification
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeram7_256x32 = 1.5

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

# bank outline at RTL freeze, 219.456 x 181.44 um, from 54% utilization
[[goal]]
figure = "die_area_um2"
max = 39818.1
