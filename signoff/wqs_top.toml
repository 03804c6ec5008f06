include = "signoff/wqs_top.limits.toml"
design = "designs/wqs_top.json"

[vars]
slice_views = "build/wqs_slice/views"         # the routed slice's views; CI's early run takes the placed slice's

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
lef = "$slice_views/wqs_slice.lef"
gds = "build/wqs_slice/wqs_slice.gds"
lib = { slow = "$slice_views/wqs_slice_slow.lib", typical = "$slice_views/wqs_slice_typical.lib", fast = "$slice_views/wqs_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
