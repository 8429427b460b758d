# Abstract of a placed partition: its LEF, and its Liberty at one corner

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

read_db $build/4_place.odb

# The views are written without port drivers, since write_timing_model
# would count the clock port's driver into every arc.
set constraints [open $project/flow/constraints/$level.func.sdc]
regsub -all -line {^set_driving_cell .*$} [read $constraints] {} text
close $constraints
set abstract_constraints [open $build/abstract.sdc w]
puts $abstract_constraints $text
close $abstract_constraints
read_sdc $build/abstract.sdc

source $platform/setRC.tcl
estimate_parasitics -placement

set view [dict get {SS slow TT typ FF fast} $corner]
write_timing_model -library_name ${level}_$view -cell_name $level $build/${level}_$view.lib

# The placed partition has no clock tree yet, but the model still gives the
# unbuffered clock nets' delay as its insertion delay, which the top then
# takes off every clock-to-output arc. The view drops it.
set library [open $build/${level}_$view.lib]
set text [read $library]
close $library
regsub -all {\n *timing\(\) \{\n *timing_sense : positive_unate;\n *timing_type : (?:min|max)_clock_tree_path;\n *cell_rise\(scalar\) \{\n *values\("[^"]*"\);\n *\}\n *cell_fall\(scalar\) \{\n *values\("[^"]*"\);\n *\}\n *\}} $text {} text
set library [open $build/${level}_$view.lib w]
puts -nonewline $library $text
close $library
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
