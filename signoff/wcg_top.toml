include = "signoff/wcg_top.limits.toml"
design = "designs/wcg_top.json"
# every tool's time-out is tripled, since the RTL-to-netlist comparison at
# this size runs for tens of minutes
patience = 3

# the slice's abstract and timing views, as the slice flow writes them from its
# final database after the slice's ECO stage
[vars]
slice_views = "build/slice/results/asap7/wcg_slice/eco"

# the top after its ECO stage, which passes the routed database on unchanged
# when it has nothing to mend; -D top_variant=base judges the routed database
# before it
top_variant = "eco"

[files]
synth = "build/top/results/asap7/wcg_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/wcg_top/$top_variant/6_final.odb"
gds = "build/top/results/asap7/wcg_top/$top_variant/6_final.gds"

# Bumps on the M9 straps, each rail on a 40 um grid and 20 um from the other's.
[power]
# Each slice draws the power of its own sign-off run (slice route 2) at its M6
# pins, since its timing view carries none.
macro_mw.wcg_slice = 76.6
sources.VDD = [
  ["M9", 30.0, 30.0], ["M9", 70.0, 30.0], ["M9", 110.0, 30.0], ["M9", 150.0, 30.0], ["M9", 190.0, 30.0], ["M9", 230.0, 30.0], ["M9", 270.0, 30.0],
  ["M9", 30.0, 70.0], ["M9", 70.0, 70.0], ["M9", 110.0, 70.0], ["M9", 150.0, 70.0], ["M9", 190.0, 70.0], ["M9", 230.0, 70.0], ["M9", 270.0, 70.0],
  ["M9", 30.0, 110.0], ["M9", 70.0, 110.0], ["M9", 110.0, 110.0], ["M9", 150.0, 110.0], ["M9", 190.0, 110.0], ["M9", 230.0, 110.0], ["M9", 270.0, 110.0],
  ["M9", 30.0, 150.0], ["M9", 70.0, 150.0], ["M9", 110.0, 150.0], ["M9", 150.0, 150.0], ["M9", 190.0, 150.0], ["M9", 230.0, 150.0], ["M9", 270.0, 150.0],
  ["M9", 30.0, 190.0], ["M9", 70.0, 190.0], ["M9", 110.0, 190.0], ["M9", 150.0, 190.0], ["M9", 190.0, 190.0], ["M9", 230.0, 190.0], ["M9", 270.0, 190.0],
  ["M9", 30.0, 230.0], ["M9", 70.0, 230.0], ["M9", 110.0, 230.0], ["M9", 150.0, 230.0], ["M9", 190.0, 230.0], ["M9", 230.0, 230.0], ["M9", 270.0, 230.0],
  ["M9", 30.0, 270.0], ["M9", 70.0, 270.0], ["M9", 110.0, 270.0], ["M9", 150.0, 270.0], ["M9", 190.0, 270.0], ["M9", 230.0, 270.0], ["M9", 270.0, 270.0],
  ["M9", 30.0, 310.0], ["M9", 70.0, 310.0], ["M9", 110.0, 310.0], ["M9", 150.0, 310.0], ["M9", 190.0, 310.0], ["M9", 230.0, 310.0], ["M9", 270.0, 310.0]
]
sources.VSS = [
  ["M9", 10.0, 10.0], ["M9", 50.0, 10.0], ["M9", 90.0, 10.0], ["M9", 130.0, 10.0], ["M9", 170.0, 10.0], ["M9", 210.0, 10.0], ["M9", 250.0, 10.0], ["M9", 290.0, 10.0],
  ["M9", 10.0, 50.0], ["M9", 50.0, 50.0], ["M9", 90.0, 50.0], ["M9", 130.0, 50.0], ["M9", 170.0, 50.0], ["M9", 210.0, 50.0], ["M9", 250.0, 50.0], ["M9", 290.0, 50.0],
  ["M9", 10.0, 90.0], ["M9", 50.0, 90.0], ["M9", 90.0, 90.0], ["M9", 130.0, 90.0], ["M9", 170.0, 90.0], ["M9", 210.0, 90.0], ["M9", 250.0, 90.0], ["M9", 290.0, 90.0],
  ["M9", 10.0, 130.0], ["M9", 50.0, 130.0], ["M9", 90.0, 130.0], ["M9", 130.0, 130.0], ["M9", 170.0, 130.0], ["M9", 210.0, 130.0], ["M9", 250.0, 130.0], ["M9", 290.0, 130.0],
  ["M9", 10.0, 170.0], ["M9", 50.0, 170.0], ["M9", 90.0, 170.0], ["M9", 130.0, 170.0], ["M9", 170.0, 170.0], ["M9", 210.0, 170.0], ["M9", 250.0, 170.0], ["M9", 290.0, 170.0],
  ["M9", 10.0, 210.0], ["M9", 50.0, 210.0], ["M9", 90.0, 210.0], ["M9", 130.0, 210.0], ["M9", 170.0, 210.0], ["M9", 210.0, 210.0], ["M9", 250.0, 210.0], ["M9", 290.0, 210.0],
  ["M9", 10.0, 250.0], ["M9", 50.0, 250.0], ["M9", 90.0, 250.0], ["M9", 130.0, 250.0], ["M9", 170.0, 250.0], ["M9", 210.0, 250.0], ["M9", 250.0, 250.0], ["M9", 290.0, 250.0],
  ["M9", 10.0, 290.0], ["M9", 50.0, 290.0], ["M9", 90.0, 290.0], ["M9", 130.0, 290.0], ["M9", 170.0, 290.0], ["M9", 210.0, 290.0], ["M9", 250.0, 290.0], ["M9", 290.0, 290.0],
  ["M9", 10.0, 330.0], ["M9", 50.0, 330.0], ["M9", 90.0, 330.0], ["M9", 130.0, 330.0], ["M9", 170.0, 330.0], ["M9", 210.0, 330.0], ["M9", 250.0, 330.0], ["M9", 290.0, 330.0]
]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "wcg_slice"
lef = "$slice_views/wcg_slice.lef"
gds = "build/slice/results/asap7/wcg_slice/eco/6_final.gds"
lib = { SS = "$slice_views/wcg_slice_SS.lib", TT = "$slice_views/wcg_slice_TT.lib", FF = "$slice_views/wcg_slice_FF.lib" }

# stores are 32-byte aligned
[[allow]]
what = "unread_input"
names = ["st_addr[0]", "st_addr[1]", "st_addr[2]", "st_addr[3]", "st_addr[4]"]
reason = "the store port ignores st_addr[4:0], since every store is 32-byte aligned"

[[mode]]
name = "func"
sdc = ["constraints/wcg_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcg_top.sdc"]

# scan is stitched after placement, so the RTL has the ports but no chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched into chains after global placement"

# The stride run's pool phases. With a six-cycle router return and flits
# waiting in the staging FIFO, the least pool that the integration rule gives
# (10) reaches one flit per cycle.
[[goal]]
figure = "bench_pool_rule_flit_rate"
min = 1.0

# one credit below it gives 9 / (6 + 4)
[[goal]]
figure = "bench_pool_short_flit_rate"
min = 0.895
max = 0.905

# the store rate with the rule's pool and a six-cycle return
[[goal]]
figure = "bench_pool_rule_store_rate"
min = 1.0

# with the pool left at its reset value of 8, the stride run's six-cycle
# router still gives 8 / (6 + 4)
[[goal]]
figure = "bench_slow_router_flit_rate"
min = 0.795
max = 0.805

# the register bank takes a pool write of 0, which stops the mesh port
[[fault]]
name = "mesh_credits_bad"
patch = "tests/cases/mesh_credits_bad.patch"
fails = "bench"

# The stride run's victim phases, registers at their reset values and a
# three-cycle router return. New lines of one slice at a 256-byte stride, every
# store a miss that takes a victim, keep one store per cycle.
[[goal]]
figure = "bench_victim_store_rate"
min = 1.0

# misses over slices 0 and 1 in turn
[[goal]]
figure = "bench_victim_two_slice_store_rate"
min = 1.0

# one slice with a hit to the line just opened between each two misses
[[goal]]
figure = "bench_victim_hit_store_rate"
min = 1.0

# victims of six nonzero elements, 16-lane records that the packer places in
# one chunk each
[[goal]]
figure = "bench_victim_lanes16_store_rate"
min = 1.0

# eight nonzero elements give 18 lanes and two chunks, so one miss every two
# cycles
[[goal]]
figure = "bench_victim_lanes18_store_rate"
min = 0.495
max = 0.505
