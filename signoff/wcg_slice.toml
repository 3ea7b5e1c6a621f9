include = "signoff/wcg_slice.limits.toml"
design = "designs/wcg_slice.json"
# every tool's time-out is tripled, since the RTL-to-netlist comparison at
# this size runs for tens of minutes
patience = 3

[files]
synth = "build/slice/results/asap7/wcg_slice/base/1_2_yosys.v"
odb = "build/slice/results/asap7/wcg_slice/eco/6_final.odb"
gds = "build/slice/results/asap7/wcg_slice/eco/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# the staging FIFO of the top, which the bench needs around the slice
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/wcg_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcg_slice.sdc"]

# the slice port budgets, one set for all four instances, as revised from the
# first flat timing with extracted parasitics; the scan ports keep a minimum
# of 0 and the functional ports take the revised minimums
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["dist_*", "cfg_*", "slice_id*", "rst_n", "ret_*"]
modes = ["func"]
input_ns = [-0.08, 0.45]
output_ns = [-0.1, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["dist_*", "cfg_*", "slice_id*", "rst_n", "ret_*"]
modes = ["shift"]
input_pct = [-0.8, 25.0]
output_pct = [-1.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan is stitched after placement, so the RTL has the ports but no chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched into chains after global placement"

[[retimed]]
registers = [
  "u_record_path.u_compress.record_n[8]",
  "u_record_path.u_compress.record_n[9]",
  "u_record_path.u_compress.record_n[10]",
  "u_record_path.u_compress.record_n[11]",
  "u_record_path.u_compress.record_n[12]",
  "u_record_path.u_compress.record_n[13]",
  "u_record_path.u_compress.record_n[14]",
  "u_record_path.u_compress.record_n[15]",
  "u_record_path.u_compress.record_n[16]",
  "u_record_path.u_compress.record_n[17]",
  "u_record_path.u_compress.record_n[18]",
  "u_record_path.u_compress.record_n[19]",
  "u_record_path.u_compress.record_n[20]",
  "u_record_path.u_compress.record_n[21]",
  "u_record_path.u_compress.record_n[22]",
  "u_record_path.u_compress.record_n[23]",
]
reason = "record_n[8..23] always load 1 and have no reset, so synthesis replaces them with a constant; the packer lanes they feed rest on the random runs"
