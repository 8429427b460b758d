# Clock tree: build, port budgets against the tree, setup and hold repair

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

read_db $build/4_place.odb
read_sdc $project/flow/constraints/$level.func.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M5 and above, and M5 has 19.
set_wire_rc -clock -layer M5
set_routing_layers -clock M5-$max_routing_layer

# Tree
# The memories hang on their own clock gates, so they are leaves of the
# register tree and get no tree of their own. At the top, the partitions'
# clock pins carry their own insertion delay in their views, and the tree
# reaches them that much earlier.
# A generated clock that exists while the tree is built gets a latency
# balance of its own on top of its master's: at the top, the clk_axi
# registers came out 800 ps after the clk registers. A level that sets
# generated_clocks_after_tree builds the tree for the master alone, and the
# constraints read after the tree make the generated clocks again.
if {[info exists generated_clocks_after_tree] && $generated_clocks_after_tree} {
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} {
            delete_generated_clock $clock
        }
    }
}

repair_clock_inverters
if {[file exists $project/flow/$level/tree.tcl]} {
    source $project/flow/$level/tree.tcl
} elseif {[info exists clock_regions]} {
    source $project/flow/scripts/tree.tcl
} else {
    clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
        -root_buf BUFx16f_ASAP7_75t_L \
        -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
        -sink_clustering_size 20 -sink_clustering_max_diameter 40
}
set_propagated_clock [all_clocks]
write_db $build/5_1_tree.odb

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $project/flow/constraints/$level.func.sdc
estimate_parasitics -placement
detailed_placement

set reports $build/reports
report_clock_min_period > $reports/cts_clock.txt
report_clock_skew >> $reports/cts_clock.txt
report_clock_latency >> $reports/cts_clock.txt

# Repair
# Setup at the slow corner, then hold at both. Hold keeps 10 ps more than
# the constraints ask, since a partition read flat with the top was seen a
# few ps worse than alone. Hold comes last, so that no later setup pass
# takes its buffers out again.
estimate_parasitics -placement
if {![info exists repair_options]} {
    set repair_options {}
}
repair_timing -setup -skip_last_gasp -setup_margin 10 {*}$repair_options
detailed_placement
if {![info exists hold_buffer_percent]} {
    set hold_buffer_percent 20
}
if {![info exists hold_repair_alone] || !$hold_repair_alone} {
    estimate_parasitics -placement
    repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent $hold_buffer_percent
    detailed_placement
}
optimize_mirroring
check_placement -verbose

# Timing after the tree
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
set summary [open $reports/timing_summary.txt a]
puts $summary [format "%-12s %-10s %10.1f %10.1f %10.1f" $level cts \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary

report_design_area
write_db $build/5_cts.odb
