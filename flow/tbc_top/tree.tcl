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

# Insertion delay of a partition at the slow corner in ps, from its
# timing view
proc partition_insertion {master} {
    global project
    set library [open $project/build/$master/${master}_slow.lib]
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
    lassign [sinks_centre $sinks] x y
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
    set parts [expr {int(ceil([llength $sorted] / double($free_fanout)))}]
    set size [expr {int(ceil([llength $sorted] / double($parts)))}]
    for {set part 0} {$part < $parts} {incr part} {
        set members [lmap item [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {lindex $item 0}]
        lassign [sinks_centre $members] x y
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
# A group's line starts with a short buffer beside its source, so that the
# trunk sees one small input for each line and not its wire. It runs along
# the source's channel and then along the group's strip, so its buffers
# stand outside the partitions. Repeaters every line_spacing carry the edge
# over the distance, and short buffers at the group's end make up the rest.
proc along_line {from_x from_y x y distance} {
    set along [expr {abs($x - $from_x)}]
    if {$distance <= $along} {
        return [list [expr {$from_x + ($x > $from_x ? 1 : -1) * $distance}] $from_y]
    }
    return [list $x [expr {$from_y + ($y > $from_y ? 1 : -1) * ($distance - $along)}]]
}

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
    set best ""
    foreach source $sources {
        lassign $source net from_x from_y from_arrival
        set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
        set segments [expr {max(1, int(ceil([um $length] / $line_spacing)))}]
        set spare [expr {$target - $from_arrival - $pad_stage - $segments * $line_stage - [dict get $leaf_delay $name]}]
        if {$best eq "" || ($spare >= 0 && ($best_spare < 0 || $spare < $best_spare)) || ($spare < 0 && $best_spare < 0 && $spare > $best_spare)} {
            set best $source
            set best_spare $spare
            set best_segments $segments
        }
    }
    lassign $best net from_x from_y
    $input disconnect
    set net [new_buffer $pad_buffer "clock_start_$name" $from_x $from_y $net]
    set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
    for {set stage 1} {$stage < $best_segments} {incr stage} {
        lassign [along_line $from_x $from_y $x $y [expr {$length * $stage / double($best_segments)}]] line_x line_y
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
    set early [expr {$target - [mean_arrival $sinks]}]
    set count [expr {round($early / $pad_stage)}]
    if {$count > 0} {
        set net [$input getNet]
        $input disconnect
        $input connect [add_pads [$root getName] $count $x $y $net]
    }
}
