# Clock tree of the top
#
# The trunk runs from the clk pin down across the slices to a centre in the
# channel between u_slice1 and u_slice2, and from there to a tap beside
# every partition's clock pin. Each branch has the same wire length, with a
# detour where the pin is near the centre. The top's own register groups
# hang on the nearest tap behind a line of buffers that stands for the
# partition's own tree, as its timing view gives it.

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

# Centre
# The slices' taps lie symmetric about the channel between u_slice1 and
# u_slice2, and the centre stands at their mean.
set slice_points {}
dict for {name tap} $taps {
    if {[string match u_slice* $name]} {
        lappend slice_points [lrange $tap 0 1]
    }
}
lassign [centre_of_points $slice_points] centre_x centre_y

# Root and spine
# The root buffer stands below the pin in the scan ring, and a repeater in
# each channel that the spine crosses above the centre.
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core yMax] - [dbu 2]}]
set net [new_buffer $root_buffer clock_root $root_x $root_y $clock_net]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tbc_slice"} {
        lappend slices [list [$inst getName] [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
}
set slices [lsort -integer -decreasing -index 1 $slices]
set repeater 0
foreach upper [lrange $slices 0 end-1] lower [lrange $slices 1 end] {
    set channel_y [expr {([lindex $upper 1] + [lindex $lower 2]) / 2}]
    if {$channel_y > $centre_y + [dbu $tap_offset]} {
        set net [new_buffer $trunk_buffer clock_spine_[incr repeater] $centre_x $channel_y $net]
    }
}
set centre_net [new_buffer $centre_buffer clock_centre $centre_x $centre_y $net]

# Branches
# Every branch from the centre to a slice's tap buffer and on to its pin is
# as long as the longest one. A tap near the centre stands at the end of a
# detour along its channel, away from the pin and back. The extractor's
# branch is longer, which its shorter tree makes up for.
set branch_length 0.0
dict for {name tap} $taps {
    lassign $tap x y
    if {[string match u_slice* $name]} {
        set branch_length [expr {max($branch_length, abs($x - $centre_x) + abs($y - $centre_y))}]
    }
}
# A partition whose own tree is shorter than the longest by a trunk stage
# or more gets that many more buffers on its branch, beside the centre.
set longest_insertion 0.0
dict for {name tap} $taps {
    set longest_insertion [expr {max($longest_insertion, [lindex $tap 3])}]
}
set tap_nets [dict create]
dict for {name tap} $taps {
    lassign $tap x y iterm insertion
    set direct [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    set detour [expr {max(0.0, ($branch_length - $direct) / 2.0)}]
    set buffer_x [expr {$x - $detour}]
    set net $centre_net
    set extra [expr {round(($longest_insertion - $insertion) / $trunk_stage)}]
    for {set stage 1} {$stage <= $extra} {incr stage} {
        set net [new_buffer $trunk_buffer clock_branch_${name}_$stage $centre_x $centre_y $net]
    }
    set tap_net [new_buffer $tap_buffer clock_tap_$name $buffer_x $y $net]
    $iterm connect $tap_net
    dict set tap_nets $name [list $tap_net $x $y $insertion]
}

# Register groups of the top
# A gate stands at the centre of its registers, and the free registers get
# one matching buffer for each tap that they are nearest to.
set groups {}
foreach gate $register_gates {
    set points {}
    foreach load [loads [output_net $gate]] {
        lappend points [pin_center $load]
    }
    lappend groups [list $gate [centre_of_points $points]]
}
set free_by_tap [dict create]
foreach iterm $free_sinks {
    lassign [pin_center $iterm] x y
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
    dict lappend free_by_tap $nearest $iterm
}
set leaf_nets {}
dict for {name sinks} $free_by_tap {
    set points {}
    foreach iterm $sinks {
        lappend points [pin_center $iterm]
    }
    lassign [centre_of_points $points] x y
    set inst [new_cell $free_buffer clock_free_$name $x $y]
    set free_net [odb::dbNet_create $block clock_free_$name]
    $free_net setSigType CLOCK
    [$inst findITerm Y] connect $free_net
    foreach iterm $sinks {
        $iterm connect $free_net
    }
    lappend groups [list $inst [list $x $y]]
    lappend leaf_nets $free_net
}

# Delay lines
# A group's line starts at its nearest tap and runs along the tap's channel
# and then along the group's strip, so its buffers stand outside the
# partitions. Repeaters every line_spacing carry the edge over the distance,
# and short buffers at the group's end make up what the partition's own tree
# takes beyond the group's gate and leaf tree.
proc along_line {tap_x tap_y x y distance} {
    set along [expr {abs($x - $tap_x)}]
    if {$distance <= $along} {
        return [list [expr {$tap_x + ($x > $tap_x ? 1 : -1) * $distance}] $tap_y]
    }
    return [list $x [expr {$tap_y + ($y > $tap_y ? 1 : -1) * ($distance - $along)}]]
}

foreach group $groups {
    lassign $group root position
    lassign $position x y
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
    lassign [dict get $tap_nets $nearest] net tap_x tap_y insertion
    set length [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    set repeaters [expr {int(ceil([um $length] / $line_spacing)) - 1}]
    set pads [expr {max(0, round(($insertion - $group_latency - ($repeaters + 1) * $line_stage) / $pad_stage))}]
    for {set stage 1} {$stage <= $repeaters} {incr stage} {
        lassign [along_line $tap_x $tap_y $x $y [expr {$length * $stage / ($repeaters + 1.0)}]] line_x line_y
        set net [new_buffer $line_buffer "clock_line_[$root getName]_$stage" $line_x $line_y $net]
    }
    for {set stage 1} {$stage <= $pads} {incr stage} {
        set net [new_buffer $pad_buffer "clock_pad_[$root getName]_$stage" $x $y $net]
    }
    if {[string match ICG* [master_of $root]]} {
        $root setLocation [expr {int($x)}] [expr {int($y)}]
        $root setPlacementStatus PLACED
        [$root findITerm CLK] connect $net
        lappend leaf_nets [output_net $root]
    } else {
        [$root findITerm A] connect $net
    }
}

# Leaf trees
set leaf_names {}
foreach net $leaf_nets {
    lappend leaf_names [$net getName]
}
clock_tree_synthesis -clk_nets $leaf_names -sink_clustering_enable \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_size 20 -sink_clustering_max_diameter 40
