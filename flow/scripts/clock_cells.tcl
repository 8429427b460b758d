# Clock tree cells and pins, for the tree scripts

set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} {
    return [ord::dbu_to_microns [expr {round($dbu)}]]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_cell {master name x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A buffer at (x, y) whose input joins net and whose output drives a new net.
# The net's name differs from the buffer's, because SPEF names a net's
# inner nodes NET:INDEX, which readers take for a pin of an instance of the
# same name.
proc new_buffer {master name x y net} {
    global block
    set inst [new_cell $master $name $x $y]
    [$inst findITerm A] connect $net
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm Y] connect $out
    return $out
}

# Leaf trees below the given nets only, so that the builder never sees the
# trunk above them
proc leaf_trees {nets {options {}}} {
    set names {}
    foreach net $nets {
        lappend names [$net getName]
    }
    # Names of a generate loop hold escaped brackets, which a list would
    # wrap in braces that the builder reads as part of the name.
    clock_tree_synthesis -clk_nets [join $names] -sink_clustering_enable \
        -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
        -sink_clustering_size 20 -sink_clustering_max_diameter 40 {*}$options
}

# The registers' clock pins below a net, through the tree's buffers
proc branch_registers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found $iterm
            }
        }
    }
    return $found
}
