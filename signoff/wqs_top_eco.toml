include = ["signoff/wqs_top.limits.toml", "signoff/wqs_top_power.toml"]
name = "wqs_top-eco"
design = "designs/wqs_top_eco.json"

[vars]
slice_views = "build/wqs_slice_eco/views"     # the ECO slice's views

[files]
synth = "build/wqs_top/1_synth/wqs_top.v"
def = "build/wqs_top_eco/6_final.def"            # a copy of the frozen top's DEF, which the ECO does not touch
gds = "build/wqs_top_eco/6_final.gds"            # the top's layout with the ECO slice's merged in

# The ECO leaves the top's routed DEF as it was, byte for byte, and the check refuses a start equal to the final
# layout, so the start is the frozen top's routed netlist and the kinds are those that a netlist can show.
[frozen]
start = "build/wqs_top/6_final.v"
keep = ["ports", "netlist", "logic", "clock_tree"]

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
gds = "build/wqs_slice_eco/6_final.gds"
lib = { slow = "$slice_views/wqs_slice_slow.lib", typical = "$slice_views/wqs_slice_typical.lib", fast = "$slice_views/wqs_slice_fast.lib" }
report = "build/signoff/wqs_slice-eco/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
[[allow]]
what = "unread_input"
names = [
    "client_req_data[25]", "client_req_data[26]", "client_req_data[27]", "client_req_data[28]", "client_req_data[29]", "client_req_data[30]", "client_req_data[31]",
    "client_req_data[121]", "client_req_data[122]", "client_req_data[123]", "client_req_data[124]", "client_req_data[125]", "client_req_data[126]", "client_req_data[127]",
    "client_req_data[217]", "client_req_data[218]", "client_req_data[219]", "client_req_data[220]", "client_req_data[221]", "client_req_data[222]", "client_req_data[223]",
    "client_req_data[313]", "client_req_data[314]", "client_req_data[315]", "client_req_data[316]", "client_req_data[317]", "client_req_data[318]", "client_req_data[319]",
    "client_req_data[409]", "client_req_data[410]", "client_req_data[411]", "client_req_data[412]", "client_req_data[413]", "client_req_data[414]", "client_req_data[415]",
    "client_req_data[505]", "client_req_data[506]", "client_req_data[507]", "client_req_data[508]", "client_req_data[509]", "client_req_data[510]", "client_req_data[511]",
    "client_req_data[601]", "client_req_data[602]", "client_req_data[603]", "client_req_data[604]", "client_req_data[605]", "client_req_data[606]", "client_req_data[607]",
    "client_req_data[697]", "client_req_data[698]", "client_req_data[699]", "client_req_data[700]", "client_req_data[701]", "client_req_data[702]", "client_req_data[703]",
]
reason = "bits [31:25] of each port's request are ignored, as the interface's request format says"

# The bump table is written again from the layout that was just built (make power-tables).
[[rebuilt]]
committed = "signoff/wqs_top_power.toml"
built = "build/power/wqs_top_power.toml"
