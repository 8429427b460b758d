# Routing: global route with its congestion map, repair on routed
# estimates, then detailed route

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

set stop [expr {[info exists ::env(ROUTE_STOP)] ? $::env(ROUTE_STOP) : "detailed"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set reports $build/reports

read_db $build/5_cts.odb
source $project/flow/scripts/session.tcl

# Global route
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
write_db $build/5_1_global_route.odb

# Repair on the global routes
# Wires now follow their routes, so the worst paths and the hold margin
# are repaired once more before detailed routing.
estimate_parasitics -global_routing
repair_design
if {![info exists repair_options]} {
    set repair_options {}
}
repair_timing -setup -skip_last_gasp -skip_buffer_removal -setup_margin 5 {*}$repair_options
if {![info exists hold_buffer_percent]} {
    set hold_buffer_percent 20
}
if {![info exists hold_repair_alone] || !$hold_repair_alone} {
    repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent $hold_buffer_percent
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/global_route_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/global_route_hold.txt
set summary [open $reports/timing_summary.txt a]
puts $summary [format "%-12s %-10s %10.1f %10.1f %10.1f" $level global \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
write_db $build/5_2_global_repaired.odb

if {$stop eq "global"} {
    exit
}

# Detailed route
set_thread_count $threads
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/antennas.txt
write_db $build/5_3_route.odb
