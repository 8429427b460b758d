# Routing congestion of the top's channels and east column, read from the
# global router's map. The map is the GUI's, so this runs in openroad -gui
# with an offscreen display.

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/5_cts.odb"}]
read_db $database
read_sdc $project/flow/constraints/$level.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock M5-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

set reports $build/reports
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion_study.rpt
set block [ord::get_db_block]
set map $reports/congestion_map.csv
gui::dump_heatmap Routing $map

# Regions from the partitions' placed outlines
proc box_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
foreach index {0 1 2 3} {
    set slice($index) [box_of u_slice$index]
}
set extract [box_of u_extract]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]

set regions {}
foreach upper {0 1 2} {
    set lower [expr {$upper + 1}]
    dict set regions "channel u_slice$upper-u_slice$lower" [list [lindex $slice($upper) 0] [lindex $slice($lower) 3] \
        [lindex $slice($upper) 2] [lindex $slice($upper) 1]]
}
dict set regions "gap slices-u_extract" [list [lindex $slice(1) 2] [lindex $extract 1] [lindex $extract 0] [lindex $extract 3]]
dict set regions "east column north of u_extract" [list [lindex $slice(0) 2] [lindex $extract 3] $die_right [lindex $slice(0) 3]]
dict set regions "east column south of u_extract" [list [lindex $slice(3) 2] [lindex $slice(3) 1] $die_right [lindex $extract 1]]

# Each map cell counts in the region that holds its centre
set input [open $map]
gets $input header
set cells {}
while {[gets $input line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    lappend cells [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $value]
}
close $input
if {[llength $cells] == 0} {
    error "the congestion map $map is empty"
}

set output [open $reports/congestion_regions.txt w]
puts $output [format "%-34s %-30s %6s %9s %9s %9s" region "box (um)" cells "mean (%)" "max (%)" "over 90"]
dict for {name box} $regions {
    lassign $box left bottom right top
    set count 0
    set total 0.0
    set worst 0.0
    set crowded 0
    foreach cell $cells {
        lassign $cell x y value
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
        incr count
        set total [expr {$total + $value}]
        set worst [expr {max($worst, $value)}]
        if {$value > 90.0} {
            incr crowded
        }
    }
    set mean [expr {$count ? $total / $count : 0.0}]
    puts $output [format "%-34s %-30s %6d %9.1f %9.1f %9d" $name [format "%.1f %.1f %.1f %.1f" {*}$box] $count $mean $worst $crowded]
}
close $output
puts [exec cat $reports/congestion_regions.txt]
exit
