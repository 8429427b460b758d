# The end of an ECO round or slew round: the database written, its routes
# extracted to $output.spef and read back
#
# extract_parasitics leaves the timer on the global router's estimates, so
# the figures after the round, and the setup slacks that the ECO's hold
# round takes over, come from the SPEF read back. The constraints are read
# again after it, since the port budgets' reference register is chosen on
# the parasitics loaded when they are read. Sourced at the caller's level,
# with build, output, step, platform and project set.

if {![design_is_routed -verbose]} {
    error "nets without wires after the $step round"
}
write_db $build/$output.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$output.spef
read_spef $build/$output.spef
source $project/flow/scripts/session.tcl
