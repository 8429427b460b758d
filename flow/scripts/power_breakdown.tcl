# Standard-cell power of one window by level and class, read in the session
# of the idle power check after its totals

set scene [sta::cmd_scene]
set top [sta::top_instance]
set output [file rootname $::env(ACTIVITY)].breakdown

set classes {
    top_trunk       "clock: top trunk and repeaters"
    partition_trunk "clock: partition trunks and taps"
    balance         "clock: balance stages"
    register_gate   "clock: register gates"
    memory_gate     "clock: memory gates"
    leaf            "clock: leaf buffers"
    clock_pins      "clock: register and memory clock pins"
    register        "registers: internal and leakage"
    register_output "registers: output switching"
    logic           "combinational logic"
    eco_hold        "hold buffers: ECO"
    hold            "hold buffers: earlier stages"
    repair          "repair buffers"
    long_wire       "long wires between partitions"
    other           "other"
}
set clock_classes {top_trunk partition_trunk balance register_gate memory_gate leaf}

# Levels
# A level's cells that the routed database lacks were added by the ECO or
# the slew stage. ROUTED_CELLS holds one list of names for each master.
dict set master_of top [get_name [$top cell]]
foreach instance [get_cells *] {
    if {![$instance is_leaf]} {
        dict set master_of [get_name $instance] [get_property $instance ref_name]
    }
}
set levels [concat top [lsort -dictionary [lrange [dict keys $master_of] 1 end]]]
foreach level $levels {
    set file [open $::env(ROUTED_CELLS)/[dict get $master_of $level].txt]
    set routed($level) [dict create]
    foreach name [split [string trim [read $file]] \n] {
        dict set routed($level) $name 1
    }
    close $file
}

foreach level $levels {
    foreach {class title} $classes {
        foreach part {cells internal switching leakage} {
            set sum($level,$class,$part) 0.0
        }
    }
}

proc leaf_pins {net kind} {
    set pins {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_leaf] && [$pin is_$kind]} {
            lappend pins $pin
        }
    }
    $iterator finish
    return $pins
}

proc level_of {instance} {
    set parent [$instance parent]
    return [expr {$parent eq [sta::top_instance] ? "top" : [get_full_name $parent]}]
}

proc book {level class part value} {
    global sum
    set sum($level,$class,$part) [expr {$sum($level,$class,$part) + $value}]
}

# Cells by name and master
# Names come from the tree scripts, the resizer and synthesis.
set register_kinds {flop 0 latch 0 lockup 0}
set kinds [dict create]
set counts [dict create]
set clock_cells {}
foreach instance [sta::network_leaf_instances] {
    set cell [$instance liberty_cell]
    if {$cell eq "NULL" || [get_property $cell is_memory]} {
        continue
    }
    set master [get_name $cell]
    set name [get_name $instance]
    set level [level_of $instance]
    set full [get_full_name $instance]

    if {[string match ICG* $master]} {
        set class register_gate
        set gated [[get_pins -of_objects $instance -filter "direction == output"] net]
        foreach load [leaf_pins $gated load] {
            if {[get_property [[$load instance] liberty_cell] is_memory]} {
                set class memory_gate
            }
        }
    } elseif {$level eq "top" && [regexp {^clock_(root|node|run|tap|start|line)_?} $name]} {
        set class top_trunk
    } elseif {$level ne "top" && [regexp {^clock_(root|repeater|trunk|tap)} $name]} {
        set class partition_trunk
    } elseif {[string match clock_pad_* $name]} {
        set class balance
    } elseif {[regexp {^(clkbuf|clkload|clock_free_|clock_memory_)} $name]} {
        set class leaf
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        set class register
        if {[string match scan_lockup_* $name]} {
            dict incr register_kinds lockup
        } elseif {[regexp {^D[HL]L} $master]} {
            dict incr register_kinds latch
        } else {
            dict incr register_kinds flop
        }
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        set class [expr {[dict exists $routed($level) $name] ? "hold" : "eco_hold"}]
    } elseif {[regexp {^((rebuffer|split|wire|input|output|gain|place|load_slew|max_cap|max_length|fanout)[0-9]+|slew_buffer[0-9]*)$} $name]} {
        set class repair
    } elseif {[regexp {^(_[0-9]+_|clone[0-9]+)$} $name] || [string match TIE* $master]} {
        set class logic
    } else {
        set class other
    }

    lassign [sta::instance_power $instance $scene] internal switching leakage
    set class_of($full) $class
    set object_of($full) $instance
    set kind -
    regexp {^[a-z]+(_[a-z]+)?} $name kind
    if {![dict exists $kinds $class $kind]} {
        dict set kinds $class $kind 0.0
    }
    dict set kinds $class $kind [expr {[dict get $kinds $class $kind] + $internal + $switching + $leakage}]
    dict incr counts "$class $kind"
    if {$class in $clock_classes} {
        lappend clock_cells [list $full $master [expr {($internal + $switching + $leakage) * 1e3}]]
    }
    set switching_of($full) $switching
    book $level $class cells 1
    book $level $class internal $internal
    book $level $class leakage $leakage
    book $level [expr {$class eq "register" ? "register_output" : $class}] switching $switching
    if {$class eq "other"} {
        lappend others "$full $master"
    }
}

# Switching power of one output pin of its cell: the cell's switching
# power shared out over its outputs by load and toggle density
proc pin_switching {pin} {
    global scene switching_of
    set instance [$pin instance]
    set outputs [get_pins -of_objects $instance -filter "direction == output"]
    set shares {}
    foreach output $outputs {
        set net [$output net]
        set density [lindex [get_property $output activity] 0]
        set load [expr {$net eq "NULL" ? 0.0 : [$net capacitance $scene max]}]
        dict set shares [get_full_name $output] [expr {$load * $density}]
    }
    set total [tcl::mathop::+ {*}[dict values $shares]]
    if {$total <= 0.0} {
        return 0.0
    }
    return [expr {$switching_of([get_full_name $instance]) * [dict get $shares [get_full_name $pin]] / $total}]
}

# Take part of a driver's switching power into another class
proc carve {driver class power} {
    global class_of
    set instance [$driver instance]
    set from $class_of([get_full_name $instance])
    set level [level_of $instance]
    book $level [expr {$from eq "register" ? "register_output" : $from}] switching [expr {-$power}]
    book $level $class switching $power
}

# Clock pins
# OpenSTA books a net's switching power on its driver. The part that the
# registers' and memories' clock pins take is their share of the net's
# capacitance.
set clock_sinks 0
foreach full [array names class_of] {
    if {$class_of($full) ni $clock_classes} {
        continue
    }
    foreach driver [get_pins -of_objects $object_of($full) -filter "direction == output"] {
        set net [$driver net]
        if {$net eq "NULL"} {
            continue
        }
        set sink_load 0.0
        set sinks 0
        foreach load [leaf_pins $net load] {
            set instance [$load instance]
            set load_name [get_full_name $instance]
            set memory [get_property [$instance liberty_cell] is_memory]
            if {($memory || ([info exists class_of($load_name)] && $class_of($load_name) eq "register"))
                && [get_property $load is_clock]} {
                set sink_load [expr {$sink_load + [[$load liberty_port] capacitance $scene max]}]
                incr sinks
            }
        }
        if {$sinks == 0} {
            continue
        }
        incr clock_sinks $sinks
        book [level_of $object_of($full)] clock_pins cells $sinks
        carve $driver clock_pins [expr {[pin_switching $driver] * $sink_load / [$net capacitance $scene max]}]
    }
}

# Long wires
# The top's wire capacitance of each net that reaches a partition's port,
# from the top's SPEF, as a share of the net's whole load. Clock nets stay
# with the tree. The SPEF's capacitances are in its *C_UNIT (1 PF from
# OpenROAD); run r12's first breakdown took them as fF and gave the class
# 0.000 mW.
set wire_load [dict create]
set cap_unit ""
if {$::env(PARASITICS) ne "none"} {
    set spef [open $::env(TOP_SPEF)]
    set names [dict create]
    set section ""
    set net ""
    while {[gets $spef line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        set first [lindex $words 0]
        if {$first eq "*C_UNIT"} {
            set cap_unit [expr {[lindex $words 1] * [dict get {PF 1e-12 FF 1e-15 NF 1e-9} [string toupper [lindex $words 2]]]}]
            continue
        }
        if {[string index $first 0] eq "*" && ![string is integer [string range $first 1 end]]} {
            set section $first
            if {$section eq "*D_NET"} {
                set net [lindex $words 1]
                if {[dict exists $names $net]} {
                    set net [dict get $names $net]
                }
                set net [string map {\\ {}} $net]
                dict set wire_load $net 0.0
            }
            continue
        }
        if {$section eq "*NAME_MAP" && [llength $words] == 2} {
            dict set names $first [lindex $words 1]
        } elseif {$section eq "*CAP" && [llength $words] in {3 4}} {
            dict set wire_load $net [expr {[dict get $wire_load $net] + [lindex $words end]}]
        }
    }
    close $spef
    if {$cap_unit eq ""} {
        error "no *C_UNIT in $::env(TOP_SPEF)"
    }
}

set long_nets 0
set long_without_driver 0
set partition_nets [dict create]
foreach level [lrange $levels 1 end] {
    foreach pin [get_pins -of_objects [get_cells $level]] {
        if {[$pin net] ne "NULL"} {
            dict set partition_nets [get_full_name [$pin net]] [$pin net]
        }
    }
}
dict for {name net} $partition_nets {
    if {![dict exists $wire_load $name]} {
        continue
    }
    set drivers [leaf_pins $net driver]
    if {[llength $drivers] == 0} {
        incr long_without_driver
        continue
    }
    set driver [lindex $drivers 0]
    if {$class_of([get_full_name [$driver instance]]) in $clock_classes} {
        continue
    }
    set load [$net capacitance $scene max]
    set top_load [expr {[dict get $wire_load $name] * $cap_unit}]
    book [level_of [$driver instance]] long_wire cells 1
    incr long_nets
    carve $driver long_wire [expr {[pin_switching $driver] * $top_load / $load}]
}

# Register activity
# Toggles per cycle of clk at the clock pins and outputs of the flops
set clock_density [lindex [get_property [get_ports clk] activity] 0]
foreach level $levels {
    set clocked($level) 0.0
    set toggled($level) 0.0
    set flops($level) 0
}
foreach full [array names class_of] {
    if {$class_of($full) ne "register"} {
        continue
    }
    set instance $object_of($full)
    set level [level_of $instance]
    foreach pin [get_pins -of_objects $instance] {
        if {[$pin net] eq "NULL"} {
            continue
        }
        set density [lindex [get_property $pin activity] 0]
        if {[get_property $pin is_clock]} {
            set clocked($level) [expr {$clocked($level) + $density / $clock_density}]
        } elseif {[get_property $pin direction] eq "output"} {
            set toggled($level) [expr {$toggled($level) + 2.0 * $density / $clock_density}]
        }
    }
    incr flops($level)
}

# Tables
proc cell {level class} {
    global sum
    return [expr {($sum($level,$class,internal) + $sum($level,$class,switching) + $sum($level,$class,leakage)) * 1e3}]
}

set file [open $output.tsv w]
puts $file [join {window level class cells internal_mw switching_mw leakage_mw total_mw} \t]
set all_mw 0.0
foreach level $levels {
    foreach {class title} $classes {
        set total [cell $level $class]
        set all_mw [expr {$all_mw + $total}]
        puts $file [join [list $window $level $class [expr {int($sum($level,$class,cells))}] \
            [format %.5f [expr {$sum($level,$class,internal) * 1e3}]] \
            [format %.5f [expr {$sum($level,$class,switching) * 1e3}]] \
            [format %.5f [expr {$sum($level,$class,leakage) * 1e3}]] [format %.5f $total]] \t]
    }
}
close $file

set file [open $output.txt w]
puts $file "Standard-cell power of the $window window ($from_ns to $to_ns ns), mW, typical corner"
puts $file ""
set heading [format "%-40s" class]
foreach level $levels {
    append heading [format " %9s" $level]
}
append heading [format " %9s %8s %9s" all cells leakage]
puts $file $heading
foreach {class title} $classes {
    set line [format "%-40s" $title]
    set row 0.0
    set cells 0
    set leakage 0.0
    foreach level $levels {
        set value [cell $level $class]
        append line [format " %9.3f" $value]
        set row [expr {$row + $value}]
        set cells [expr {$cells + int($sum($level,$class,cells))}]
        set leakage [expr {$leakage + $sum($level,$class,leakage) * 1e3}]
    }
    append line [format " %9.3f %8d %9.4f" $row $cells $leakage]
    puts $file $line
}
set line [format "%-40s" "level"]
foreach level $levels {
    set value 0.0
    foreach {class title} $classes {
        set value [expr {$value + [cell $level $class]}]
    }
    append line [format " %9.3f" $value]
}
append line [format " %9.3f" $all_mw]
puts $file $line
puts $file ""
puts $file "Cells of each class and level"
foreach {class title} $classes {
    set line [format "%-40s" $title]
    foreach level $levels {
        append line [format " %9d" [expr {int($sum($level,$class,cells))}]]
    }
    puts $file $line
}
puts $file ""
puts $file "Registers: [dict get $register_kinds flop] flops, [dict get $register_kinds latch] latches,\
    [dict get $register_kinds lockup] lockup latches; $clock_sinks register and memory clock pins on\
    clock-tree nets; $long_nets long wires ($long_without_driver driven by a port)"
foreach level $levels {
    if {$flops($level) > 0} {
        puts $file [format "Registers of %-9s %6d: clocked in %.3f of cycles, %.4f output toggles a cycle" \
            $level $flops($level) [expr {$clocked($level) / $flops($level)}] [expr {$toggled($level) / $flops($level)}]]
    }
}
puts $file ""
puts $file "Kinds of cell within the classes, mW and cells, before the clock pins and long wires are taken out"
foreach class {top_trunk partition_trunk balance leaf repair hold eco_hold} {
    if {![dict exists $kinds $class]} {
        continue
    }
    set line [format "%-40s" [dict get $classes $class]]
    dict for {kind value} [dict get $kinds $class] {
        append line [format " %s %.3f (%d)" $kind [expr {$value * 1e3}] [dict get $counts "$class $kind"]]
    }
    puts $file $line
}
puts $file ""
puts $file "Clock cells of most power, mW"
foreach entry [lrange [lsort -real -decreasing -index 2 $clock_cells] 0 14] {
    puts $file [format "  %-60s %-22s %.4f" {*}$entry]
}
if {[info exists others]} {
    puts $file "Cells of no class: [llength $others], for example [join [lrange $others 0 9] {, }]"
}
close $file

# The classes share out what the check counts. OpenSTA adds the design's
# power up in single precision, and its total came out 0.004% to 0.03%
# below the sum of its instances.
puts [format "BREAKDOWN %s classes_mw %.4f cells_mw %.4f" $window $all_mw $cells_mw]
if {abs($all_mw - $cells_mw) > 1e-3 * $cells_mw} {
    fail "$window window: the classes add up to [format %.4f $all_mw] mW, not [format %.4f $cells_mw] mW"
}
