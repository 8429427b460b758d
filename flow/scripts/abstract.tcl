# Abstract of a partition: its LEF, and its Liberty at one corner
#
# The placed abstract (ABSTRACT_STAGE=place) serves the top's synthesis,
# the routed one (route) the top's layout up to routing, and the final one
# (final) the top's ECO and sign-off.

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "final"}]
set views [dict get {place place route route final .} $stage]
file mkdir $build/$views

# The views are written without port drivers, since write_timing_model
# would count the clock port's driver into every arc.
set constraints [open $project/flow/constraints/$level.func.sdc]
regsub -all -line {^set_driving_cell .*$} [read $constraints] {} text
close $constraints
set abstract_constraints [open $build/$views/abstract.sdc w]
puts $abstract_constraints $text
close $abstract_constraints

set view [dict get {SS slow TT typ FF fast} $corner]
if {$stage eq "place"} {
    read_db $build/4_place.odb
    read_sdc $build/$views/abstract.sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    read_db $build/[dict get {route 5_3_route final 6_final} $stage].odb
    set parasitics $build/6_final.spef
    if {$stage eq "route"} {
        # The routed database is only read, so its wires may be extracted
        # here. The timer takes the result only from a SPEF read back.
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        set parasitics $build/$views/5_3_route.spef
        write_spef $parasitics
    }
    set ::clock_tree_built 1
    read_sdc $build/$views/abstract.sdc
    set_propagated_clock [all_clocks]
    read_spef $parasitics
}
write_timing_model -library_name ${level}_$view -cell_name $level $build/$views/${level}_$view.lib

if {$stage eq "place"} {
    # The placed partition has no clock tree yet, but the model still gives
    # the unbuffered clock nets' delay as its insertion delay, which the top
    # then takes off every clock-to-output arc. The view drops it.
    set library [open $build/$views/${level}_$view.lib]
    set text [read $library]
    close $library
    regsub -all {\n *timing\(\) \{\n *timing_sense : positive_unate;\n *timing_type : (?:min|max)_clock_tree_path;\n *cell_rise\(scalar\) \{\n *values\("[^"]*"\);\n *\}\n *cell_fall\(scalar\) \{\n *values\("[^"]*"\);\n *\}\n *\}} $text {} text
    set library [open $build/$views/${level}_$view.lib w]
    puts -nonewline $library $text
    close $library
}

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$views/$level.lef
}
