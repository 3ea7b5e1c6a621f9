include = "signoff/wcg_top.limits.toml"
design = "designs/wcg_top.json"

# the slice's abstract and timing views: the top's own until the slice flow writes them
[vars]
slice_views = "build/top/views"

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

[[macro]]
name = "wcg_slice"
lef = "$slice_views/wcg_slice.lef"
gds = "build/slice/results/asap7/wcg_slice/base/6_final.gds"
lib = { SS = "$slice_views/wcg_slice_SS.lib", TT = "$slice_views/wcg_slice_TT.lib", FF = "$slice_views/wcg_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/wcg_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcg_top.sdc"]
