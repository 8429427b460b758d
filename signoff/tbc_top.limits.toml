# Gorizia-TBC top level: targets from the specification
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# divided clock first, so that "clk" does not bind it
[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# west: channelizer streams
[[timing.port]]
name = "ch*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# south: trigger
[[timing.port]]
name = "trig_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# east: output stream
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# north: AXI4-Lite on clk_axi
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# sustained workload
[[goal]]
figure = "bench_ingest_rate"
min = 1.0

[[goal]]
figure = "bench_lane_rate"
min = 1.0

[[goal]]
figure = "bench_round_trip_cycles"
max = 11

# outline fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 175015.8
