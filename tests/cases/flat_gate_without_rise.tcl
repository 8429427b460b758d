# Rising edges stopped at the clock gate of the first ring bank of u_slice0,
# as OpenSTA does with the kit's own gate model once SE is held at 1. The
# bank's memory then sees falling edges only, which check_setup does not
# report, so the flat timing check must reject it itself.
set gate u_slice0/u_gate_bank0.u_icg
foreach edge [get_timing_edges -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK]] {
    if {"rise" in [lmap arc [$edge timing_arcs] {$arc to_edge_name}]} {
        set_disable_timing $edge
    }
}
