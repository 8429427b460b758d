# Gorizia-TBC ring-buffer slice: implementation files
include = "signoff/tbc_slice.limits.toml"
design = "designs/tbc_slice.json"

[files]
synth = "build/tbc_slice/1_synth.v"
odb = "build/tbc_slice/6_final.odb"
gds = "build/tbc_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/tbc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tbc_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis"
