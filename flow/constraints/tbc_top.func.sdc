# tbc_top, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# AXI4-Lite clock
# The divider's gate passes every other pulse of clk, so clk_axi is high for
# 500 ps of every 2000 ps and each of its rising edges is one of clk.
set divider_gate [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *divider*]
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $divider_gate -filter "direction == output"]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
# The partitions' abstracts carry their memories' extra margin.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set core [at_mean_arrival clk]
set axi [at_mean_arrival clk_axi]

# West: channelizer streams
set_input_delay {*}$core -max 400 [get_ports {ch*_tvalid ch*_tdata* ch*_tuser}]
set_input_delay {*}$core -min 0 [get_ports {ch*_tvalid ch*_tdata* ch*_tuser}]
set_output_delay {*}$core -max 400 [get_ports ch*_tready]
set_output_delay {*}$core -min 0 [get_ports ch*_tready]

# South: trigger
set_input_delay {*}$core -max 500 [get_ports {trig_tvalid trig_tdata*}]
set_input_delay {*}$core -min 0 [get_ports {trig_tvalid trig_tdata*}]
set_output_delay {*}$core -max 500 [get_ports trig_tready]
set_output_delay {*}$core -min 0 [get_ports trig_tready]

# East: output stream
set_input_delay {*}$core -max 450 [get_ports out_tready]
set_input_delay {*}$core -min 0 [get_ports out_tready]
set_output_delay {*}$core -max 450 [get_ports {out_tvalid out_tdata* out_tlast out_tuser}]
set_output_delay {*}$core -min 0 [get_ports {out_tvalid out_tdata* out_tlast out_tuser}]

# North: AXI4-Lite
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$axi -max 800 $axil_inputs
set_input_delay {*}$axi -min 0 $axil_inputs
set_output_delay {*}$axi -max 800 $axil_outputs
set_output_delay {*}$axi -min 0 $axil_outputs

# North: divider phase
# The AXI4-Lite master samples axi_phase on clk to align its own clock. The
# register sits by its pin and needs about 200 ps inside, so the master
# gets 700 ps, close to its AXI4-Lite budget.
set_output_delay {*}$core -max 700 [get_ports axi_phase]
set_output_delay {*}$core -min 0 [get_ports axi_phase]

# Resets
# rst_n and axil_rst_n are asynchronous and enter two-register
# synchronizers. The wire to the first stage keeps a bound of one clock period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
# A synchronizer resolves an edge at any time, so there is no hold check.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
# An input delay of 0 only gives those paths a start. It counts from the
# clock's source and not from the mean arrival, since the bound ignores
# clock latency.
set_input_delay -clock clk 0 [get_ports {rst_n axil_rst_n}]

# Scan
# The chains carry data only in shift mode, at 100 MHz. A chain stitched
# by location may start anywhere, so its input gets most of the period
# inside.
set_input_delay {*}$core -max 200 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 200 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# A scan output carries no function while scan_en is low, and the shift
# mode times every chain end to its port. The chain of u_slice0 crosses the
# die to the south edge, which one core cycle cannot hold, so the setup
# check to the scan outputs is dropped here. Their hold check stays.
set_false_path -setup -to [get_ports scan_out*]
# In the same way a scan input feeds only scan data pins, which take no
# value while scan_en is low. The chains of u_slice0 start across the die
# from the scan ring, so the setup check from the scan inputs is dropped
# here and shift mode times them. Their hold check stays.
set_false_path -setup -from [get_ports scan_in*]
# The lockup latch of the first chain drives only the scan data input of
# the chain's next register, which the scan check also proves, and stitched
# by location that register can stand across the die. Its setup check is
# dropped here for the same reason, and shift mode times it. The latch is
# made at placement, so the floorplan and placement sessions have none.
if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
    set_false_path -setup -from [get_cells scan_lockup_*]
}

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
