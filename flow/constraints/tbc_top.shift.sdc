# tbc_top, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clock
# In test mode the divider's gate is held open, so the AXI4-Lite registers
# run on clk as well.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Shift mode
# Shift holds both test controls high, which opens every clock gate and
# selects the scan input of every flop.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# The tester's own margin at 100 MHz.
set core [at_mean_arrival clk]
set inputs [get_ports -filter "direction == input" {ch* trig_* out_* s_axil_* scan_in*}]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# Resets
# rst_n and axil_rst_n are asynchronous and enter two-register
# synchronizers. The wire to the first stage keeps a bound of one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
# A synchronizer resolves an edge at any time, so there is no hold check.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
# An input delay of 0 only gives those paths a start. It counts from the
# clock's source and not from the mean arrival, since the bound ignores
# clock latency.
set_input_delay -clock clk 0 [get_ports {rst_n axil_rst_n}]
