# Clock gate of the first ring bank of u_slice0 disabled, which leaves its
# registers and memory without a clock for both flat checks to reject
set_disable_timing [get_cells u_slice0/u_gate_bank0.u_icg]
