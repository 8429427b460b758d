# Sequential libraries of the kit for shift mode, with the clock gates' plain arc open

source $::env(PROJECT_DIR)/flow/scripts/gate_arcs.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set folder $::env(HANDOFF_DIR)/shift_liberty

foreach corner {SS TT FF} {
    set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_${corner}_nldm_220123.lib]
    if {[llength $libraries] != 3} {
        error "expected three sequential libraries of corner $corner in the kit, found [llength $libraries]"
    }
    foreach library [lsort $libraries] {
        puts "wrote [liberty_with_open_gates $library $folder]"
    }
}
