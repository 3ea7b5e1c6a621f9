include = "signoff/wcg_top.limits.toml"
design = "designs/wcg_top.json"

[files]
synth = "build/top/results/asap7/wcg_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/wcg_top/base/6_final.odb"
gds = "build/top/results/asap7/wcg_top/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/wcg_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcg_top.sdc"]
