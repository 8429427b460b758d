# Channels between the partitions of the top

set project $::env(PROJECT_DIR)
set level tbc_top
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$project/build/$level/6_final.odb"}]
set target_channel 12.0

# A DEF needs the technology and the partitions' LEFs: the final abstracts,
# or those named in PARTITION_LEFS.
source $project/flow/checks/read_layout.tcl
set block [read_layout $level $database {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    set partition_lefs [expr {[info exists ::env(PARTITION_LEFS)] ? $::env(PARTITION_LEFS) : \
        "$project/build/tbc_slice/tbc_slice.lef $project/build/tbc_extract/tbc_extract.lef"}]
    foreach lef $partition_lefs {
        read_lef $lef
    }
}]

# Partition outlines
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_extract} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "FAIL  $level: no partition $name in $database"
        exit 1
    }
    set box [$inst getBBox]
    set left($name) [$box xMin]
    set right($name) [$box xMax]
    set bottom($name) [$box yMin]
    set top($name) [$box yMax]
}

# Facing edges
# Each pair is first, then second to its south or east. A pair whose
# edges do not overlap at all is not next to each other, which counts as
# a miss as well. Edges are compared in database units to avoid rounding
# at exactly 12 um.
set pairs {
    u_slice0 u_slice1 south
    u_slice1 u_slice2 south
    u_slice2 u_slice3 south
    u_slice1 u_extract east
    u_slice2 u_extract east
}
set failures 0
foreach {first second direction} $pairs {
    if {$direction eq "south"} {
        set gap [expr {$bottom($first) - $top($second)}]
        set overlap [expr {min($right($first), $right($second)) - max($left($first), $left($second))}]
    } else {
        set gap [expr {$left($second) - $right($first)}]
        set overlap [expr {min($top($first), $top($second)) - max($bottom($first), $bottom($second))}]
    }
    set message [format "%s to %s (%s): channel %.3f um over %.3f um of edge, target more than 0 and at most %.1f um" \
        $first $second $direction [ord::dbu_to_microns $gap] [ord::dbu_to_microns $overlap] $target_channel]
    if {$overlap <= 0 || $gap <= 0 || $gap > [ord::microns_to_dbu $target_channel]} {
        puts "FAIL  $message"
        incr failures
    } else {
        puts "pass  $message"
    }
}

if {$failures > 0} {
    puts "$level: $failures channels missed"
    exit 1
}
puts "$level: every channel between partitions met"
