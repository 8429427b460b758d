# Timing of the final layout with the project's or a hand-off SDC

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

read_db $build/6_final.odb
read_spef $build/6_final.spef
if {[info exists ::env(SDC)]} {
    # The hand-off file alone, as chip integration reads it
    read_sdc $::env(SDC)
} else {
    set ::clock_tree_built 1
    read_sdc $project/flow/constraints/$level.$mode.sdc
    set_propagated_clock [all_clocks]
}

# Figures
proc violators {side} {
    return [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
}
proc slack {value} {
    if {abs($value) > 1e20} {
        return none
    }
    return [format %.4f $value]
}
set figures [open $::env(FIGURES) w]
foreach side {max min} name {setup hold} {
    puts $figures "${name}_wns [slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"
    puts $figures "${name}_tns [slack [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]"
    puts $figures "${name}_failing [violators $side]"
}

# Worst slack through every port
foreach port [get_ports *] {
    set name [get_full_name $port]
    puts $figures "$name setup [slack [get_property $port slack_max]] hold [slack [get_property $port slack_min]]"
}
close $figures
