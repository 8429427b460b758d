# tbc_extract, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The table memory has a typical view only, so it gets twice the margin.
set memories [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Every port is registered inside the extractor, so the inside needs only a
# clock-to-output or a setup time and a short wire. The outside first had
# 650 ps everywhere: a slice's own port register and the top-level wire,
# which runs up to 120 um for u_slice0 and u_slice3. The budgets were
# revised once, from the first flat timing with extracted parasitics: each
# group's outside gave up a quarter of the worst spare that flat timing
# found on it (specification, section Port budgets).
set core [at_mean_arrival clk]

# Trigger
set_input_delay {*}$core -max 575 [get_ports {trg_valid trg_data* trg_epoch*}]
set_input_delay {*}$core -min 0 [get_ports {trg_valid trg_data* trg_epoch*}]
set_output_delay {*}$core -max 575 [get_ports trg_ready]
set_output_delay {*}$core -min 0 [get_ports trg_ready]

# Configuration and status
set config_inputs [get_ports -filter "direction == input" {rst_n cfg_* st?_*}]
set config_outputs [get_ports -filter "direction == output" {cfg_* st_*}]
set_input_delay {*}$core -max 600 $config_inputs
set_input_delay {*}$core -min 0 $config_inputs
set_output_delay {*}$core -max 600 $config_outputs
set_output_delay {*}$core -min 0 $config_outputs

# Requests and returns
set_input_delay {*}$core -max 550 [get_ports rt?_*]
set_input_delay {*}$core -min 0 [get_ports rt?_*]
set_output_delay {*}$core -max 600 [get_ports rq?_*]
set_output_delay {*}$core -min 0 [get_ports rq?_*]

# Output
set_input_delay {*}$core -max 525 [get_ports o_ready]
set_input_delay {*}$core -min 0 [get_ports o_ready]
set_output_delay {*}$core -max 525 [get_ports {o_valid o_data* o_last o_user}]
set_output_delay {*}$core -min 0 [get_ports {o_valid o_data* o_last o_user}]

# Scan chains
# The chains carry data only in shift mode, at 100 MHz. Here their ends
# get most of the period inside, since a chain stitched by location may
# start or end anywhere in the partition.
set_input_delay {*}$core -max 200 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 200 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Test controls
# scan_en and test_mode stay free here, without case analysis, so that
# shift paths are timed and repaired with the functional ones.
set_input_delay {*}$core -max 650 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# Both are static in functional operation, and the tester changes them only
# between shift and capture, at least a shift period (10 ns) before the next
# edge, so their paths get ten cycles of the capturing clock. Every bench
# run checks that neither input changes within ten cycles of its last change.
set_multicycle_path 10 -setup -end -from [get_ports {scan_en test_mode}]
# The hold check of those paths stays at the launch edge.
set_multicycle_path 9 -hold -end -from [get_ports {scan_en test_mode}]
