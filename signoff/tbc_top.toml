# Gorizia-TBC top level: implementation files
include = "signoff/tbc_top.limits.toml"
design = "designs/tbc_top.json"

[files]
synth = "build/tbc_top/1_synth.v"
odb = "build/tbc_top/6_final.odb"
gds = "build/tbc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/tbc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tbc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

[[macro]]
name = "tbc_slice"
lef = "build/tbc_slice/abstract.lef"
gds = "build/tbc_slice/6_final.gds"
lib = { slow = "build/tbc_slice/abstract_slow.lib", fast = "build/tbc_slice/abstract_fast.lib" }

[[macro]]
name = "tbc_extract"
lef = "build/tbc_extract/abstract.lef"
gds = "build/tbc_extract/6_final.gds"
lib = { slow = "build/tbc_extract/abstract_slow.lib", fast = "build/tbc_extract/abstract_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis"

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
