# Gorizia-TBC top level: implementation files
include = "signoff/tbc_top.limits.toml"
design = "designs/tbc_top.json"
# The top's DRC and LVS read both partitions' layouts as well
patience = 3

[files]
synth = "build/tbc_top/1_synth.v"
odb = "build/tbc_top/6_final.odb"
gds = "build/tbc_top/6_final.gds"

# Every port is driven and loaded as in the constraints
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Shift mode leaves the tester 4 ns at every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Divider phase to the AXI4-Lite master
[[timing.port]]
name = "axi_phase"
modes = ["func"]
output_ns = [0.0, 0.700]

# Test controls are static in functional operation
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = "test_mode"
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
lef = "build/tbc_slice/tbc_slice.lef"
gds = "build/tbc_slice/6_final.gds"
lib = { slow = "build/tbc_slice/tbc_slice_slow.lib", typical = "build/tbc_slice/tbc_slice_typ.lib", fast = "build/tbc_slice/tbc_slice_fast.lib" }

[[macro]]
name = "tbc_extract"
lef = "build/tbc_extract/tbc_extract.lef"
gds = "build/tbc_extract/6_final.gds"
lib = { slow = "build/tbc_extract/tbc_extract_slow.lib", typical = "build/tbc_extract/tbc_extract_typ.lib", fast = "build/tbc_extract/tbc_extract_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis"

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch in the one scan chain that runs from clk_axi flops to clk flops"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["trig_tdata[34]", "trig_tdata[35]", "trig_tdata[36]", "trig_tdata[37]", "trig_tdata[38]", "trig_tdata[39]", "trig_tdata[40]", "trig_tdata[41]", "trig_tdata[42]", "trig_tdata[43]", "trig_tdata[44]", "trig_tdata[45]", "trig_tdata[46]", "trig_tdata[47]", "trig_tdata[48]", "trig_tdata[49]", "trig_tdata[50]", "trig_tdata[51]", "trig_tdata[52]", "trig_tdata[53]", "trig_tdata[54]", "trig_tdata[55]", "trig_tdata[56]", "trig_tdata[57]", "trig_tdata[58]", "trig_tdata[59]", "trig_tdata[60]", "trig_tdata[61]", "trig_tdata[62]", "trig_tdata[63]"]
reason = "a trigger beat carries the spectrum count in bits 31 to 0 and the table page in bits 33 and 32, and the interface specification requires the other bits to be 0"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "the core reset is asynchronous and passes a two-register synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
to = ["u_axi_reset_sync.stage1"]
reason = "the AXI reset is asynchronous and passes a two-register synchronizer on clk"
