# Gorizia-TBC extractor: implementation files
include = "signoff/tbc_extract.limits.toml"
design = "designs/tbc_extract.json"

[files]
synth = "build/tbc_extract/1_synth.v"
odb = "build/tbc_extract/6_final.odb"
gds = "build/tbc_extract/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/tbc_extract.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tbc_extract.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis"
