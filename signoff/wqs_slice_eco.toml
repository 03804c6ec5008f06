# The frozen table lists the cells that the ECO removed, so flow/eco/moved_cells.py writes it from the ECO's
# own list of cells (make eco-frozen).
include = ["signoff/wqs_slice.limits.toml", "signoff/wqs_slice.impl.toml", "signoff/wqs_slice_power.toml",
           "build/wqs_slice_eco/frozen.toml"]
name = "wqs_slice-eco"
design = "designs/wqs_slice_eco.json"

[files]
synth = "build/wqs_slice_eco/1_synth/wqs_slice.v"   # the patched RTL, synthesized with the slice's settings
def = "build/wqs_slice_eco/6_final.def"
gds = "build/wqs_slice_eco/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/kit/fakeregfile_128x64.lef"         # the kit's LEF with its M4 supply stripes ended 40 nm earlier
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The feed points are written again from the layouts that were just built (make power-tables).
[[rebuilt]]
committed = "signoff/wqs_slice_power.toml"
built = "build/power/wqs_slice_power.toml"
