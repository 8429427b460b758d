# Clock tree of the top
#
# The trunk runs from the clk pin in the west strip through the strip and
# along the channels to a tap beside every partition's clock pin, with wires
# of equal length to the slices' taps. The top's own register groups hang on
# the trunk behind a line of buffers that makes up the partition's insertion
# delay, as its timing view gives it, beyond the group's own leaf tree as
# measured after the tree builder has made it.

source $project/flow/scripts/clock_cells.tcl

proc centre_of_points {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Insertion delay of a partition at the slow corner in ps, from the
# timing view that the session reads
proc partition_insertion {master} {
    global project partition_views
    set library [open [file normalize $project/build/$master/$partition_views/${master}_slow.lib]]
    set text [read $library]
    close $library
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]
        || ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> delay]} {
        error "no clock insertion delay in the view of $master"
    }
    return [expr {$unit eq "ns" ? $delay * 1000.0 : $delay}]
}

# Sinks of the clock port
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
set register_gates {}
set free_sinks {}
foreach iterm [loads $clock_net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend partition_pins $iterm
    } elseif {[string match ICG* [master_of $inst]]} {
        lappend register_gates $inst
    } else {
        lappend free_sinks $iterm
    }
}
foreach iterm [loads $clock_net] {
    $iterm disconnect
}

# Taps
# Each tap stands just outside its partition's clock pin, in the channel.
set core [$block getCoreArea]
set taps {}
foreach iterm $partition_pins {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lassign [pin_center $iterm] x y
    set offset [dbu $tap_offset]
    if {abs($y - [$box yMin]) < $offset} {
        set y [expr {[$box yMin] - $offset}]
    } elseif {abs($y - [$box yMax]) < $offset} {
        set y [expr {[$box yMax] + $offset}]
    } elseif {abs($x - [$box xMin]) < $offset} {
        set x [expr {[$box xMin] - $offset}]
    } else {
        set x [expr {[$box xMax] + $offset}]
    }
    dict set taps [$inst getName] [list $x $y $iterm [partition_insertion [[$inst getMaster] getName]]]
}

# Channels
# The gaps between vertically adjacent slices, with the middle of each.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tbc_slice"} {
        lappend slices [list [$inst getName] [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
}
set slices [lsort -integer -decreasing -index 1 $slices]
set channels {}
foreach upper [lrange $slices 0 end-1] lower [lrange $slices 1 end] {
    lappend channels [list [lindex $lower 2] [lindex $upper 1]]
}

proc channel_of {y} {
    global channels
    foreach channel $channels {
        lassign $channel bottom top
        if {$y >= $bottom && $y <= $top} {
            return $channel
        }
    }
    error "no channel holds [um $y]"
}

# Trunk
# The global router takes no M7 over the partitions, so the trunk keeps to
# the strips and channels. The root stands by the clk pin in the west strip,
# level with a channel. It feeds a node in the west strip level with each
# channel that holds a slice's tap, over wires of equal length with a detour
# for the node nearest to it, and each node feeds its channel's taps along
# the channel through repeaters. The extractor's branch runs from the root
# along the root's channel.
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set root_x [expr {[$core xMin] + [dbu $strip_offset]}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_net [new_buffer $root_buffer clock_root $root_x $root_y $clock_net]

proc run_along {name from_x y to_x net} {
    global trunk_buffer trunk_spacing
    set length [expr {abs($to_x - $from_x)}]
    set repeaters [expr {int(ceil([um $length] / $trunk_spacing)) - 1}]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set x [expr {$from_x + ($to_x - $from_x) * $index / ($repeaters + 1.0)}]
        set net [new_buffer $trunk_buffer clock_run_${name}_$index $x $y $net]
    }
    return $net
}

set rows [dict create]
dict for {name tap} $taps {
    if {[string match u_slice* $name]} {
        lassign [channel_of [lindex $tap 1]] bottom top
        dict lappend rows [expr {($bottom + $top) / 2}] $name
    }
}
set farthest 0
foreach row [dict keys $rows] {
    set farthest [expr {max($farthest, abs($row - $root_y))}]
}
set tap_nets [dict create]
dict for {row names} $rows {
    set detour [expr {($farthest - abs($row - $root_y)) / 2}]
    set node_y [expr {$row + ($row >= $root_y ? $detour : -$detour)}]
    set node_net [new_buffer $trunk_buffer clock_node_[um $row] $root_x $node_y $root_net]
    set tap_x [lindex [dict get $taps [lindex $names 0]] 0]
    set net [run_along [um $row] $root_x $row $tap_x $node_net]
    foreach name $names {
        lassign [dict get $taps $name] x y iterm insertion
        set tap_net [new_buffer $tap_buffer clock_tap_$name $x $y $net]
        $iterm connect $tap_net
        dict set tap_nets $name [list $tap_net $x $y $insertion]
    }
}
dict for {name tap} $taps {
    if {[dict exists $tap_nets $name]} continue
    lassign $tap x y iterm insertion
    set net [run_along $name $root_x $root_y $x $root_net]
    set tap_net [new_buffer $tap_buffer clock_tap_$name $x $y $net]
    $iterm connect $tap_net
    dict set tap_nets $name [list $tap_net $x $y $insertion]
}

# Branch correction
# A partition's registers arrive at its pin's arrival plus its insertion
# delay. A branch whose partition ends earlier than the latest by half a
# short buffer or more gets short buffers ahead of its tap.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ends {}
dict for {name tap} $tap_nets {
    set insertion [lindex $tap 3]
    dict set ends $name [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $insertion}]
}
set latest [tcl::mathfunc::max {*}[dict values $ends]]
dict for {name end} $ends {
    set count [expr {round(($latest - $end) / $pad_stage)}]
    set buffer [$block findInst clock_tap_$name]
    lassign [$buffer getLocation] x y
    set input [$buffer findITerm A]
    for {set stage 1} {$stage <= $count} {incr stage} {
        set net [$input getNet]
        $input disconnect
        $input connect [new_buffer $pad_buffer clock_pad_branch_${name}_$stage $x $y $net]
    }
}

# Paths of the lines
# A line may not cross a partition: the partitions take M6, and a line
# that runs across one is routed round it, far longer than its buffers
# were spaced for. Each line follows the shortest path through the strips
# and channels, found by a breadth-first search over a grid of the core
# from its group to every point outside them.
set step [dbu $path_grid]
set grid_columns [expr {int([$core dx] / $step)}]
set grid_rows [expr {int([$core dy] / $step)}]
set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partition_boxes [$inst getBBox]
    }
}
for {set column 0} {$column < $grid_columns} {incr column} {
    for {set row 0} {$row < $grid_rows} {incr row} {
        set x [expr {[$core xMin] + ($column + 0.5) * $step}]
        set y [expr {[$core yMin] + ($row + 0.5) * $step}]
        set passable($column,$row) 1
        foreach box $partition_boxes {
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                set passable($column,$row) 0
            }
        }
    }
}

proc grid_point {x y} {
    global core step grid_columns grid_rows
    set column [expr {max(0, min($grid_columns - 1, int(($x - [$core xMin]) / $step)))}]
    set row [expr {max(0, min($grid_rows - 1, int(($y - [$core yMin]) / $step)))}]
    return [list $column $row]
}

proc grid_location {point} {
    global core step
    lassign $point column row
    return [list [expr {[$core xMin] + ($column + 0.5) * $step}] [expr {[$core yMin] + ($row + 0.5) * $step}]]
}

# The nearest passable point, for a group whose centre falls on a partition
proc passable_point {x y} {
    global passable
    lassign [grid_point $x $y] column row
    for {set radius 0} {$radius < 200} {incr radius} {
        for {set dx -$radius} {$dx <= $radius} {incr dx} {
            foreach dy [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]] {
                set point "[expr {$column + $dx}],[expr {$row + $dy}]"
                if {[info exists passable($point)] && $passable($point)} {
                    return [split $point ,]
                }
            }
        }
    }
    error "no passable point near [um $x] [um $y]"
}

proc distances_from {x y} {
    global passable
    set start [join [passable_point $x $y] ,]
    set distance($start) 0
    set queue [list $start]
    set head 0
    while {$head < [llength $queue]} {
        set point [lindex $queue $head]
        incr head
        lassign [split $point ,] column row
        foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
            set next "[expr {$column + $dx}],[expr {$row + $dy}]"
            if {[info exists passable($next)] && $passable($next) && ![info exists distance($next)]} {
                set distance($next) [expr {$distance($point) + 1}]
                lappend queue $next
            }
        }
    }
    return [array get distance]
}

# From a source down the distances to the group, keeping the direction
# while it still leads closer, so that the path turns as seldom as it can
proc path_to_group {distances x y} {
    set point [join [passable_point $x $y] ,]
    set path [list $point]
    set direction {1 0}
    while {[dict get $distances $point] > 0} {
        lassign [split $point ,] column row
        foreach {dx dy} [concat $direction {1 0 -1 0 0 1 0 -1}] {
            set next "[expr {$column + $dx}],[expr {$row + $dy}]"
            if {[dict exists $distances $next] && [dict get $distances $next] < [dict get $distances $point]} {
                set direction [list $dx $dy]
                break
            }
        }
        set point $next
        lappend path $point
    }
    return $path
}

# A group whose registers lie on both sides of a partition has its centre
# on the partition, so its root moves to the nearest passable point.
proc passable_centre {x y} {
    return [grid_location [passable_point $x $y]]
}

# Register groups of the top
# A gate stands at the centre of its registers. The free registers near a
# tap are cut into bands of at most free_fanout along the longer side of
# their spread, and each band gets one matching buffer at its centre.
proc nearest_tap {x y} {
    global tap_nets
    set nearest ""
    set best inf
    dict for {name tap} $tap_nets {
        lassign $tap tap_net tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $name
        }
    }
    return $nearest
}

proc sinks_centre {sinks} {
    set points {}
    foreach iterm $sinks {
        lappend points [pin_center $iterm]
    }
    return [centre_of_points $points]
}

set groups {}
foreach gate $register_gates {
    set sinks [loads [output_net $gate]]
    lassign [passable_centre {*}[sinks_centre $sinks]] x y
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    # The constraints find the divider's gate by its cell, so it keeps it.
    if {![string match *divider* [$gate getName]]} {
        $gate swapMaster [$db findMaster $register_gate_master]
    }
    lappend groups [list $gate [$gate findITerm CLK] $sinks $x $y]
}

set free_by_tap [dict create]
foreach iterm $free_sinks {
    lassign [pin_center $iterm] x y
    dict lappend free_by_tap [nearest_tap $x $y] $iterm
}
set leaf_nets {}
dict for {name sinks} $free_by_tap {
    set xs [lmap iterm $sinks {lindex [pin_center $iterm] 0}]
    set ys [lmap iterm $sinks {lindex [pin_center $iterm] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index 1 [lmap iterm $sinks {list $iterm [lindex [pin_center $iterm] $axis]}]]

    # A gap wider than free_gap, such as a partition between two sets of
    # registers, ends a run, so that no band's tree spans a partition.
    set runs {}
    set run {}
    set last ""
    foreach item $sorted {
        set position [lindex $item 1]
        if {$last ne "" && $position - $last > [dbu $free_gap]} {
            lappend runs $run
            set run {}
        }
        lappend run [lindex $item 0]
        set last $position
    }
    lappend runs $run

    set bands {}
    foreach run $runs {
        set parts [expr {int(ceil([llength $run] / double($free_fanout)))}]
        set size [expr {int(ceil([llength $run] / double($parts)))}]
        for {set part 0} {$part < $parts} {incr part} {
            lappend bands [lrange $run [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        }
    }
    set part -1
    foreach members $bands {
        incr part
        lassign [passable_centre {*}[sinks_centre $members]] x y
        set inst [new_cell $free_buffer clock_free_${name}_$part $x $y]
        set free_net [odb::dbNet_create $block clock_free_${name}_${part}_net]
        $free_net setSigType CLOCK
        [$inst findITerm Y] connect $free_net
        foreach iterm $members {
            $iterm connect $free_net
        }
        lappend groups [list $inst [$inst findITerm A] $members $x $y]
        lappend leaf_nets $free_net
    }
}
foreach group $groups {
    lassign $group root input
    if {[string match ICG* [master_of $root]]} {
        lappend leaf_nets [output_net $root]
    }
}

# Leaf trees
# Every group's root hangs on its nearest tap while the tree builder makes
# the leaf trees, so that the delay from each root to its registers can be
# measured.
foreach group $groups {
    lassign $group root input sinks x y
    $input connect [lindex [dict get $tap_nets [nearest_tap $x $y]] 0]
}
leaf_trees $leaf_nets

# Leaf buffers beside their registers
# The tree builder leaves a leaf buffer at its branch point of the H-tree,
# which can be far from its registers: a clk_axi leaf buffer drove 14
# registers of the register file 35 um away, with 58 ps of slew at TT
# against the 60 ps that sign-off allows. A buffer whose loads are
# registers moves to their centre, and placement legalizes it later.
set leaf_moves 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set net [[$inst getFirstOutput] getNet]
    set points {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq $inst} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isSequential]} {
            lassign [$iterm getAvgXY] found x y
            lappend points [list $x $y]
        } else {
            incr others
        }
    }
    if {[llength $points] == 0 || $others > 1} {
        continue
    }
    lassign [centre_of_points $points] x y
    lassign [$inst getLocation] old_x old_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set new_x [expr {int($x - $width / 2)}]
    set new_y [expr {int($y - $height / 2)}]
    if {abs($new_x - $old_x) + abs($new_y - $old_y) > 5 * [$block getDbUnitsPerMicron]} {
        $inst setLocation $new_x $new_y
        incr leaf_moves
    }
}
puts "Leaf buffers moved beside their registers: $leaf_moves"

set_propagated_clock [all_clocks]
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc arrival {iterm} {
    return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}
proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}
estimate_parasitics -placement
set leaf_delay {}
foreach group $groups {
    lassign $group root input sinks
    dict set leaf_delay [$root getName] [expr {[mean_arrival $sinks] - [arrival $input]}]
}

# Target
# The top's registers aim at the mean arrival of the partitions' registers:
# each partition pin's arrival plus the partition's insertion delay.
set sum 0.0
dict for {name tap} $taps {
    lassign $tap x y iterm insertion
    set sum [expr {$sum + [arrival $iterm] + $insertion}]
}
set target [expr {$sum / [dict size $taps]}]

# A group named in group_delays (settings) ends that much after the target
proc group_target {name} {
    global target group_delays
    if {[info exists group_delays] && [dict exists $group_delays $name]} {
        return [expr {$target + [dict get $group_delays $name]}]
    }
    return $target
}

# Sources
# A line may start at any buffer of the trunk. Each group takes the latest
# one from which its line and leaf tree still reach the target, so that the
# groups near the extractor, whose tree is shorter, start ahead of its tap.
set sources {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_(root|node|run|tap)} [$inst getName]]} {
        set output [$inst findITerm Y]
        lassign [$inst getLocation] x y
        lappend sources [list [$output getNet] $x $y [arrival $output]]
    }
}

# Delay lines
# A group's line starts with a buffer beside its source, so that the trunk
# sees one input for each line and not its wire. Repeaters
# every line_spacing along its path carry the edge over the distance, and
# short buffers at the group's end make up the rest.
proc add_pads {name count x y net} {
    global pad_buffer pads_of
    for {set stage 1} {$stage <= $count} {incr stage} {
        dict incr pads_of $name
        set net [new_buffer $pad_buffer "clock_pad_${name}_[dict get $pads_of $name]" $x $y $net]
    }
    return $net
}

set pads_of {}
foreach group $groups {
    lassign $group root input sinks x y
    set name [$root getName]
    set distances [distances_from $x $y]
    set best ""
    foreach source $sources {
        lassign $source net from_x from_y from_arrival
        set point [join [passable_point $from_x $from_y] ,]
        if {![dict exists $distances $point]} continue
        set length [expr {[dict get $distances $point] * $path_grid}]
        set segments [expr {max(1, int(ceil($length / $line_spacing)))}]
        set spare [expr {[group_target $name] - $from_arrival - $pad_stage - $segments * $line_stage - [dict get $leaf_delay $name]}]
        if {$best eq "" || ($spare >= 0 && ($best_spare < 0 || $spare < $best_spare)) || ($spare < 0 && $best_spare < 0 && $spare > $best_spare)} {
            set best $source
            set best_spare $spare
            set best_segments $segments
        }
    }
    if {$best eq ""} {
        error "no trunk buffer reaches [um $x] [um $y] without crossing a partition"
    }
    lassign $best net from_x from_y
    $input disconnect
    set net [new_buffer $start_buffer "clock_start_$name" $from_x $from_y $net]
    set path [path_to_group $distances $from_x $from_y]
    for {set stage 1} {$stage < $best_segments} {incr stage} {
        set point [lindex $path [expr {round(([llength $path] - 1) * $stage / double($best_segments))}]]
        lassign [grid_location [split $point ,]] line_x line_y
        set net [new_buffer $line_buffer "clock_line_${name}_$stage" $line_x $line_y $net]
    }
    # The first estimate leaves one short buffer out, so that the
    # correction below only adds.
    set net [add_pads $name [expr {max(0, int($best_spare / $pad_stage) - 1)}] $x $y $net]
    $input connect $net
}

# Correction
# The lines are measured once and each group that arrives early by half a
# short buffer or more gets the short buffers that it lacks.
estimate_parasitics -placement
foreach group $groups {
    lassign $group root input sinks x y
    set early [expr {[group_target [$root getName]] - [mean_arrival $sinks]}]
    set count [expr {round($early / $pad_stage)}]
    if {$count > 0} {
        set net [$input getNet]
        $input disconnect
        $input connect [add_pads [$root getName] $count $x $y $net]
    }
}
