# Gorizia-TBC extractor: implementation files
include = "signoff/tbc_extract.limits.toml"
design = "designs/tbc_extract.json"

[files]
synth = "build/tbc_extract/1_synth.v"
odb = "build/tbc_extract/6_final.odb"
gds = "build/tbc_extract/6_final.gds"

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

# Port budgets, outside the extractor, as revised once from the first flat
# timing (specification, section Port budgets)
[[timing.port]]
name = "trg_*"
modes = ["func"]
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.575]

[[timing.port]]
name = "rq*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "rt*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "st*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "o_*"
modes = ["func"]
input_ns = [0.0, 0.525]
output_ns = [0.0, 0.525]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.600]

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

[[allow]]
what = "unread_input"
names = ["rt0_valid", "rt1_valid", "rt2_valid", "rt3_valid"]
reason = "only the round-trip assertion reads them: the return registers follow the fixed round trip from the issue record, and the assertion checks that each slice's valid comes exactly then"
