include = ["signoff/wqs_slice.limits.toml", "signoff/wqs_slice.impl.toml"]
design = "designs/wqs_slice.json"

[files]
synth = "build/wqs_slice/1_synth/wqs_slice.v"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]
