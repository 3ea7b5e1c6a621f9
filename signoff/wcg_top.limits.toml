# Headcorn-WCG top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000                      # twice the top's own estimate of 15,000

[limits]
ir_drop_pct = 2.0                  # the top's share of 3.0% per rail; each slice holds 1.0%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeregfile_128x64 = 5.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# mesh credit: launched by the router's registers, clocked 600 ps after the clock pin at SS,
# and 500 ps in flight. One figure binds every corner, so the earliest arrival is the SS one;
# the constraints hold the fast corner to the router's earlier tree there (300 ps).
[[timing.port]]
name = ["mesh_credit"]
modes = ["func"]
against = "pin"
input_ns = [0.6, 1.1]
driver = "BUFx4_ASAP7_75t_R"

# mesh flits: captured 600 ps after the clock pin at SS and needed 500 ps before, so -0.1 ns.
# Hold counts from the router's capture clock: 600 ps at SS, and at most 400 ps at FF (the SS
# tree scaled as this block's own tree scales). One figure binds every corner, so it is the
# fast corner's; the constraints hold SS to -0.6 ns.
[[timing.port]]
name = ["mesh_valid", "mesh_head", "mesh_tail", "mesh_data"]
modes = ["func"]
against = "pin"
output_ns = [-0.4, -0.1]
load_ff = 10.0

# store port and reset: launched and captured by the compute tile's registers, which are
# clocked 600 ps after the clock pin at SS like every neighbouring tile, with 350 ps of each
# path outside the block. Inputs arrive by 0.95 ns, and not before 0.6 ns at SS, which the
# constraints lower at the fast corner to the tile's earlier tree. st_ready must arrive 350 ps
# before the tile's next edge (-0.25 ns) and hold past its capture edge, 600 ps at SS and at
# most 400 ps at FF (the SS tree scaled as this block's own tree scales). One figure binds
# every corner, so the hold figure is the fast corner's and the constraints hold SS to -0.6 ns.
[[timing.port]]
name = ["st_valid", "st_addr", "st_mask", "st_data", "rst_n"]
modes = ["func"]
against = "pin"
input_ns = [0.6, 0.95]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["st_ready"]
modes = ["func"]
against = "pin"
output_ns = [-0.4, -0.25]
load_ff = 5.0

# the test ports, against the mean clock arrival at the registers
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# one store per cycle, from the workload run's FIGURE store_rate line
[[goal]]
figure = "bench_store_rate"
min = 1.0

# eviction decision to head flit on the mesh port, from the FIGURE evict_latency_cycles line
[[goal]]
figure = "bench_evict_latency_cycles"
max = 15

# outline at RTL freeze: 306.67 x 336.96 um, four slices at 50% starting utilization,
# a 12 um channel and a 70 um spine
[[goal]]
figure = "die_area_um2"
max = 103400
