include = "signoff/wqs_top.limits.toml"
design = "designs/wqs_top.json"

[files]
synth = "build/wqs_top/1_synth/wqs_top.v"

[[mode]]
name = "func"
sdc = ["constraints/wqs_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wqs_top.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "wqs_slice"
lef = "build/wqs_slice/views/wqs_slice.lef"
gds = "build/wqs_slice/wqs_slice.gds"
lib = { slow = "build/wqs_slice/views/wqs_slice_slow.lib", typical = "build/wqs_slice/views/wqs_slice_typical.lib", fast = "build/wqs_slice/views/wqs_slice_fast.lib" }
