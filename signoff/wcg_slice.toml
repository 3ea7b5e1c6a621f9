include = "signoff/wcg_slice.limits.toml"
design = "designs/wcg_slice.json"

[files]
synth = "build/slice/results/asap7/wcg_slice/base/1_2_yosys.v"
odb = "build/slice/results/asap7/wcg_slice/base/6_final.odb"
gds = "build/slice/results/asap7/wcg_slice/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/wcg_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcg_slice.sdc"]
