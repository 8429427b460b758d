# Finish: fill, supplies, final views, extraction and timing at both corners

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

read_db $build/5_3_route.odb
set block [ord::get_db_block]
set reports $build/reports

# Fill
# Filler cells carry the rails and wells through every gap in the rows.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v

# Parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# Timing at both corners
set ::clock_tree_built 1
read_sdc $project/flow/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew > $reports/final_clock.txt
set summary [open $reports/timing_summary.txt a]
puts $summary [format "%-12s %-10s %10.1f %10.1f %10.1f" $level final \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
