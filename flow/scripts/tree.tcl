# Clock tree of a partition
#
# Every register sees the trunk, one gate (or the free branch's matching
# buffer) at its region's tap and a leaf tree below it, with short buffers
# that bring each branch level with the latest. Each memory's gate stands
# beside the memory's clock pin.

source $project/flow/scripts/clock_cells.tcl

# Cells and distances
# Both partitions build their trees from the same cells, and only their
# regions (clock_regions in each level's settings) differ.
set root_buffer BUFx16f_ASAP7_75t_L
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx16f_ASAP7_75t_L
set free_buffer BUFx12_ASAP7_75t_L
set memory_buffer BUFx16f_ASAP7_75t_L
set gate_fanout 400
# One leaf cluster of the builder: a smaller part of a group joins the
# nearest part
set gate_minimum 20
set pad_buffer BUFx4_ASAP7_75t_L
set pad_stage 25.0
set register_gate_master ICGx3_ASAP7_75t_R
set memory_gate_master ICGx8DC_ASAP7_75t_R
set repeater_distance 200.0
set root_distance 50.0

# Sinks of the clock port
set clock_net [[$block findBTerm clk] getNet]
set free_sinks {}
set register_gates {}
set memory_gates {}
foreach iterm [loads $clock_net] {
    set inst [$iterm getInst]
    if {[string match ICG* [master_of $inst]]} {
        set gated [loads [output_net $inst]]
        if {[[[[lindex $gated 0] getInst] getMaster] isBlock]} {
            lappend memory_gates $inst
        } else {
            lappend register_gates $inst
        }
    } else {
        lappend free_sinks $iterm
    }
}

# Regions
# The registers' bounding box is cut into equal regions, and each region's
# tap stands at the centre of its registers.
set register_sinks $free_sinks
foreach gate $register_gates {
    set register_sinks [concat $register_sinks [loads [output_net $gate]]]
}
set x_min inf
set y_min inf
set x_max -inf
set y_max -inf
foreach iterm $register_sinks {
    lassign [pin_center $iterm] x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
}
lassign $clock_regions columns rows
set region_width [expr {($x_max - $x_min) / double($columns)}]
set region_height [expr {($y_max - $y_min) / double($rows)}]

proc region_of {x y} {
    global x_min y_min region_width region_height columns rows
    set column [expr {max(0, min($columns - 1, int(($x - $x_min) / $region_width)))}]
    set row [expr {max(0, min($rows - 1, int(($y - $y_min) / $region_height)))}]
    return [expr {$row * $columns + $column}]
}

set region_count [expr {$columns * $rows}]
for {set region 0} {$region < $region_count} {incr region} {
    set sum_x($region) 0.0
    set sum_y($region) 0.0
    set count($region) 0
}
foreach iterm $register_sinks {
    lassign [pin_center $iterm] x y
    set region [region_of $x $y]
    set sum_x($region) [expr {$sum_x($region) + $x}]
    set sum_y($region) [expr {$sum_y($region) + $y}]
    incr count($region)
}
for {set region 0} {$region < $region_count} {incr region} {
    if {$count($region) == 0} {
        error "clock region $region holds no register"
    }
    set tap($region) [list [expr {$sum_x($region) / $count($region)}] [expr {$sum_y($region) / $count($region)}]]
}

# Trunk
# Each node of the trunk stands halfway between its two halves, so the
# wires from a node to its children are of equal length. The regions are
# halved along the longer side of the grid first.
proc trunk_node {name regions net} {
    global tap columns trunk_buffer tap_buffer tap_net
    if {[llength $regions] == 1} {
        set region [lindex $regions 0]
        lassign $tap($region) x y
        set tap_net($region) [new_buffer $tap_buffer ${name} $x $y $net]
        return
    }
    set half [expr {[llength $regions] / 2}]
    set first [lrange $regions 0 [expr {$half - 1}]]
    set second [lrange $regions $half end]
    lassign [centre_of $regions] x y
    set node_net [new_buffer $trunk_buffer $name $x $y $net]
    trunk_node ${name}_0 $first $node_net
    trunk_node ${name}_1 $second $node_net
}

proc centre_of {regions} {
    global tap
    set sum_x 0.0
    set sum_y 0.0
    foreach region $regions {
        lassign $tap($region) x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $regions]}] [expr {$sum_y / [llength $regions]}]]
}

# The regions in trunk order: along the rows when there are more columns,
# along the columns otherwise.
set order {}
if {$columns >= $rows} {
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend order [expr {$row * $columns + $column}]
        }
    }
} else {
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            lappend order [expr {$row * $columns + $column}]
        }
    }
}

# The clock port's loads move to the trunk. A pin far from the trunk's
# centre gets a root buffer beside it, which drives the wire to the centre
# through repeaters.
foreach iterm [loads $clock_net] {
    $iterm disconnect
}
set port_pin [lindex [[$block findBTerm clk] getBPins] 0]
set port_box [lindex [$port_pin getBoxes] 0]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set core [$block getCoreArea]
set root_x [expr {min(max($root_x, [$core xMin] + [dbu 2]), [$core xMax] - [dbu 6])}]
set root_y [expr {min(max($root_y, [$core yMin] + [dbu 1]), [$core yMax] - [dbu 2])}]
lassign [centre_of $order] centre_x centre_y
set length [expr {abs($centre_x - $root_x) + abs($centre_y - $root_y)}]
set net $clock_net
if {[um $length] > $root_distance} {
    set net [new_buffer $root_buffer clock_root $root_x $root_y $clock_net]
}
set repeaters [expr {int([um $length] / $repeater_distance)}]
for {set index 1} {$index <= $repeaters} {incr index} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set x [expr {$root_x + ($centre_x - $root_x) * $fraction}]
    set y [expr {$root_y + ($centre_y - $root_y) * $fraction}]
    set net [new_buffer $trunk_buffer clock_repeater_$index $x $y $net]
}
trunk_node clock_trunk $order $net

# Gates of the register groups
# Every region with registers of a group gets its own copy of the group's
# gate, with the same enable and test enable, and a region with more than
# gate_fanout of them gets several, each over a band of the registers. The
# first copy is the synthesized gate itself.
proc centre_of_pins {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [pin_center $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc by_position {a b} {
    global columns rows
    set axis [expr {$columns >= $rows ? 0 : 1}]
    return [expr {[lindex [pin_center $a] $axis] < [lindex [pin_center $b] $axis] ? -1 : 1}]
}

# A region's part of a group with fewer than gate_minimum registers joins
# the nearest other part of the group, the smallest part first. A part that
# has taken registers in stays where it is, so that no part is carried
# across the partition. The builder makes no leaf tree for a single
# register, which then arrived 120 ps ahead of the mean.
proc join_few {by_region} {
    global gate_minimum
    set few {}
    dict for {region sinks} $by_region {
        if {[llength $sinks] < $gate_minimum} {
            lappend few [list $region [llength $sinks]]
        }
    }
    set taken {}
    foreach entry [lsort -integer -index 1 $few] {
        set region [lindex $entry 0]
        if {[dict size $by_region] < 2 || $region in $taken} {
            continue
        }
        set sinks [dict get $by_region $region]
        lassign [centre_of_pins $sinks] x y
        set nearest ""
        dict for {other others} $by_region {
            if {$other == $region} {
                continue
            }
            lassign [centre_of_pins $others] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $other
                set nearest_distance $distance
            }
        }
        dict lappend by_region $nearest {*}$sinks
        dict unset by_region $region
        lappend taken $nearest
    }
    return $by_region
}

set leaf_nets {}
set branches {}
foreach gate $register_gates {
    set by_region [dict create]
    foreach iterm [loads [output_net $gate]] {
        lassign [pin_center $iterm] x y
        dict lappend by_region [region_of $x $y] $iterm
    }
    set by_region [join_few $by_region]
    set copies 0
    foreach region [lsort -integer [dict keys $by_region]] {
        set sinks [lsort -command by_position [dict get $by_region $region]]
        set parts [expr {int(ceil([llength $sinks] / double($gate_fanout)))}]
        set size [expr {int(ceil([llength $sinks] / double($parts)))}]
        for {set part 0} {$part < $parts} {incr part} {
            set members [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
            lassign [centre_of_pins $members] x y
            if {$copies == 0} {
                set copy $gate
                $copy setLocation [expr {int($x)}] [expr {int($y)}]
                $copy setPlacementStatus PLACED
            } else {
                set copy [new_cell [master_of $gate] "[$gate getName]_$copies" $x $y]
                foreach pin {ENA SE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set gated [odb::dbNet_create $block "[[output_net $gate] getName]_$copies"]
                $gated setSigType CLOCK
                [$copy findITerm GCLK] connect $gated
                foreach iterm $members {
                    $iterm disconnect
                    $iterm connect $gated
                }
            }
            incr copies
            $copy swapMaster [$db findMaster $register_gate_master]
            [$copy findITerm CLK] connect $tap_net($region)
            lappend leaf_nets [output_net $copy]
            lappend branches [list $copy $members]
        }
    }
}

# Free branch
# One buffer a region stands for the gate that the free registers lack.
set by_region [dict create]
foreach iterm $free_sinks {
    lassign [pin_center $iterm] x y
    dict lappend by_region [region_of $x $y] $iterm
}
if {[dict size $by_region]} {
    set by_region [join_few $by_region]
}
dict for {region sinks} $by_region {
    lassign $tap($region) x y
    set free_net [new_buffer $free_buffer clock_free_$region $x $y $tap_net($region)]
    foreach iterm $sinks {
        $iterm connect $free_net
    }
    lappend leaf_nets $free_net
    lappend branches [list [$block findInst clock_free_$region] $sinks]
}

# Memory gates
# Each stands beside its memory's clock pin, so it drives no long wire.
# The gates of a region share one buffer at their centre, fed from the
# region's tap, which stands for the leaf tree that the registers see.
set memory_branches {}
set by_region [dict create]
foreach gate $memory_gates {
    set pin [lindex [loads [output_net $gate]] 0]
    lassign [pin_center $pin] x y
    set box [[$pin getInst] getBBox]
    set x [expr {[$box xMin] - [dbu $macro_halo] - [[$gate getMaster] getWidth]}]
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    $gate swapMaster [$db findMaster $memory_gate_master]
    dict lappend by_region [region_of $x $y] $gate
}
dict for {region gates} $by_region {
    set gates_x 0.0
    set gates_y 0.0
    foreach gate $gates {
        lassign [$gate getLocation] x y
        set gates_x [expr {$gates_x + $x}]
        set gates_y [expr {$gates_y + $y}]
    }
    set x [expr {$gates_x / [llength $gates]}]
    set y [expr {$gates_y / [llength $gates] - [dbu 4]}]
    set memory_net [new_buffer $memory_buffer clock_memory_$region $x $y $tap_net($region)]
    set pins {}
    foreach gate $gates {
        [$gate findITerm CLK] connect $memory_net
        set pins [concat $pins [loads [output_net $gate]]]
    }
    lappend memory_branches [list [$block findInst clock_memory_$region] $pins]
}

# Leaf trees
# A level that names a leaf buffer gets its leaf trees on that buffer, and
# without the builder's dummy loads, which balance only its own leaf trees.
# The slice's BUFx4 leaves saved 1.2 mW at full load against BUFx8, and
# its worst clock slew at TT stayed at 54 ps (limit 60), at the read gate
# (run r11). The extractor keeps the builder's choice: with BUFx4 leaves
# its trigger queue's port registers arrived 25 ps before the mean, and its
# setup at global route fell from +24.4 to -17.0 ps (run r12).
if {[info exists leaf_buffer]} {
    leaf_trees $leaf_nets [list -dont_use_dummy_load -sink_clustering_buffer $leaf_buffer]
} else {
    leaf_trees $leaf_nets
}

# Gate clones
# The builder clones a gate whose registers lie in clusters far apart, and
# hangs the clone on the gate's own clock net wherever it stands. In run
# r15's slice a clone of the read gate stood 175 um from that net's tap
# (301 ps of slew at SS), and it had no short buffers of its own, since the
# balance below knew only the gate. Each clone moves to the tap of its own
# region and becomes a branch, and every branch's registers are found again
# below its driver.
set known {}
foreach gate [concat [lmap branch $branches {lindex $branch 0}] $memory_gates] {
    dict set known [$gate getName] 1
}
set branches [lmap branch $branches {
    set driver [lindex $branch 0]
    list $driver [branch_registers [output_net $driver]]
}]
foreach inst [$block getInsts] {
    if {![string match ICG* [master_of $inst]] || [dict exists $known [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set region [region_of $x $y]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $tap_net($region)
    set sinks [branch_registers [output_net $inst]]
    if {[llength $sinks]} {
        lappend branches [list $inst $sinks]
    }
    puts "Tree: gate clone [$inst getName] hangs on the tap of region $region"
}

# Left-over registers
# The builder hangs a register that its clusters leave over on a buffer of
# an upper level of its tree, where it arrived about 45 ps ahead of the
# others. Such a register moves to the nearest leaf buffer of its tree.
foreach branch $branches {
    lassign $branch driver sinks
    set registers {}
    foreach iterm $sinks {
        dict set registers $iterm 1
    }
    set left_over {}
    set leaves {}
    set nets [list [output_net $driver]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set buffers 0
        set hung {}
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[string match clkbuf_* [$inst getName]]} {
                lappend nets [output_net $inst]
                incr buffers
            } elseif {[dict exists $registers $iterm]} {
                lappend hung $iterm
            }
        }
        if {$buffers == 0} {
            lappend leaves $net
        } else {
            set left_over [concat $left_over $hung]
        }
    }
    if {[llength $leaves] < 2} {
        continue
    }
    foreach iterm $left_over {
        lassign [pin_center $iterm] x y
        set nearest ""
        foreach net $leaves {
            lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $net
                set nearest_distance $distance
            }
        }
        $iterm disconnect
        $iterm connect $nearest
    }
}

# Balance
# The builder balances each leaf tree alone, and the tree's depth follows
# the copy's size. Copies of fewer than about 70 registers got two levels
# (55 to 80 ps at SS) and copies of 230 or more three (105 to 125 ps). A
# branch whose registers end earlier than the latest branch's by half a
# short buffer or more gets short buffers, in two passes over measured
# arrivals. The first rounds down, so that the second only adds. Below a
# gate they stand between the gate and its leaf tree, where they toggle
# only while the group is enabled. A memory branch gets them ahead of its
# buffer.
proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

proc add_pads {name iterms count x y} {
    global pad_buffer pads_of
    set net [[lindex $iterms 0] getNet]
    for {set stage 1} {$stage <= $count} {incr stage} {
        dict incr pads_of $name
        set net [new_buffer $pad_buffer "clock_pad_${name}_[dict get $pads_of $name]" $x $y $net]
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

set all_branches [concat $branches $memory_branches]
set pads_of {}
set_propagated_clock [all_clocks]
foreach pass {estimate measure} {
    estimate_parasitics -placement
    set ends {}
    foreach branch $all_branches {
        lassign $branch driver sinks
        dict set ends [$driver getName] [mean_arrival $sinks]
    }
    set latest [tcl::mathfunc::max {*}[dict values $ends]]
    foreach branch $all_branches {
        lassign $branch driver sinks
        set name [$driver getName]
        set early [expr {($latest - [dict get $ends $name]) / $pad_stage}]
        set stages [expr {$pass eq "estimate" ? int($early) : round($early)}]
        if {$stages < 1} {
            continue
        }
        lassign [$driver getLocation] x y
        if {$branch in $memory_branches} {
            add_pads $name [list [$driver findITerm A]] $stages $x $y
        } else {
            add_pads $name [loads [output_net $driver]] $stages $x $y
        }
    }
}
