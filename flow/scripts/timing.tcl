# Timing of the final layout at one corner, with its extracted parasitics

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

read_db $build/6_final.odb
# Parasitics before the constraints, as in sign-off: the port budgets count
# from the register nearest the mean clock arrival when the SDC is read.
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc $project/flow/constraints/$level.func.sdc
set_propagated_clock [all_clocks]

set reports $build/reports
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/final_setup_$corner.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/final_hold_$corner.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical_$corner.txt
report_clock_skew > $reports/final_clock_$corner.txt

proc violators {side} {
    return [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
}
set summary [open $reports/timing_summary.txt a]
puts $summary [format "%-12s %-10s %10.1f %10.1f %10.1f %10s  %d setup and %d hold endpoints failing" $level "final $corner" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] - [violators max] [violators min]]
close $summary
