# Constraints, wire models and layers of a session after the clock tree

set ::clock_tree_built 1
# The mode's constraints: func unless the session names another
set mode [expr {[info exists mode] ? $mode : "func"}]
read_sdc $project/flow/constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# The platform gives M8 and M9 no resistance, so they take the values of
# the extraction rules. Clock wires are estimated on M5.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock M5-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
