# Hold repair after the tree, with the fast corner alone
#
# With two corners loaded, a divided clock gets the slow corner's latency
# up to its divider at the fast corner too, so a two-corner repair at the
# top saw clk to clk_axi paths 360 ps short of hold that a one-corner
# session reads as 13 ps short, and its buffers then broke setup.

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

read_db $build/5_cts.odb
source $project/flow/scripts/session.tcl

estimate_parasitics -placement
if {![info exists hold_buffer_percent]} {
    set hold_buffer_percent 20
}
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $build/reports/cts_hold_$corner.txt
set summary [open $build/reports/timing_summary.txt a]
puts $summary [format "%-12s %-10s %10.1f %10.1f %10.1f" $level "hold $corner" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
write_db $build/5_cts.odb
