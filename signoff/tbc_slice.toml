# Gorizia-TBC ring-buffer slice: implementation files
include = "signoff/tbc_slice.limits.toml"
design = "designs/tbc_slice.json"

[files]
synth = "build/tbc_slice/1_synth.v"
odb = "build/tbc_slice/6_final.odb"
gds = "build/tbc_slice/6_final.gds"

# Every port is driven and loaded as in the constraints
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Shift mode leaves the tester 4 ns at every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Port budgets, outside the slice, as revised once from the first flat
# timing (specification, section Port budgets)
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "rq_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "rt_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.650]

# Chain ends are timed in shift mode, and get most of the core period
# inside in functional mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.200]

# Test controls are static in functional operation
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.650]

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
