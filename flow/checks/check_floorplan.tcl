# Floorplan and scan targets, held against the placed design and the flow's settings

set project $::env(PROJECT_DIR)
set level $::env(LEVEL)
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$project/flow/$level/settings.tcl"}]
read_db [expr {[info exists ::env(PLACED)] && $::env(PLACED) ne "" ? $::env(PLACED) : "$project/build/$level/4_place.odb"}]

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Targets of the specification
set target_utilization [dict get {tbc_slice 0.54 tbc_extract 0.55 tbc_top {}} $level]
set target_top_layer [dict get {tbc_slice M6 tbc_extract M6 tbc_top M7} $level]
set target_supply_layer [dict get {tbc_slice M6 tbc_extract M6 tbc_top M9} $level]
set target_chain_length 250
set target_pin_channel 8.0
set target_keepout 1.0

set failures 0
proc result {ok message} {
    global failures
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc level_of {layer} {
    return [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Outline fixed at RTL freeze
result [expr {abs([um [$die dx]] - $die_width) < 1e-3 && abs([um [$die dy]] - $die_height) < 1e-3}] \
    [format "outline %.3f x %.3f um, fixed at %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $die_width $die_height]

# Utilization: the synthesized cells, as recorded at the floorplan, and the
# macros over the core
if {$target_utilization ne ""} {
    set cell_area [odb::dbDoubleProperty_getValue [odb::dbDoubleProperty_find $block synthesized_cell_area]]
    set macro_area 0.0
    foreach inst $macros {
        set master [$inst getMaster]
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set measured [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
    result [expr {abs($measured - $target_utilization) <= 0.01}] \
        [format "utilization %.2f %%, target %.0f %% within one point" [expr {100 * $measured}] [expr {100 * $target_utilization}]]
}

# Macro orientation
foreach inst $macros {
    set name [$inst getName]
    set expected R0
    if {[regexp {u_slice[23]$} $name]} {
        set expected MX
    }
    result [expr {[$inst getOrient] eq $expected}] "$name orientation [$inst getOrient], target $expected"
}

# Macro keep-outs: a free pin channel on the pin side (west) of each memory
# and no standard cell within the keep-out of any macro
set halo [expr {[info exists macro_halo] ? $macro_halo : $partition_halo}]
result [expr {$halo >= $target_keepout}] "macro keep-out setting $halo um, target at least $target_keepout um"
foreach inst $macros {
    set box [$inst getBBox]
    if {[string match fake* [[$inst getMaster] getName]]} {
        set channel [um [expr {[$box xMin] - [$core xMin]}]]
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$other_box xMax] <= [$box xMin] && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
                set channel [expr {min($channel, [um [expr {[$box xMin] - [$other_box xMax]}]])}]
            }
        }
        result [expr {$channel >= $target_pin_channel}] [format "%s pin channel %.2f um, target at least %.1f um" [$inst getName] $channel $target_pin_channel]
    }
}
# The rows carry the keep-out, since every cell is legalized onto a row.
set keepout [ord::microns_to_dbu $target_keepout]
set intruders {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$box xMin] < [$macro_box xMax] + $keepout && [$macro_box xMin] - $keepout < [$box xMax]
            && [$box yMin] < [$macro_box yMax] + $keepout && [$macro_box yMin] - $keepout < [$box yMax]} {
            lappend intruders "[$row getName] at [$macro getName]"
        }
    }
}
result [expr {[llength $intruders] == 0}] "rows within $target_keepout um of a macro: [llength $intruders] [lrange $intruders 0 4]"

# Pin sides and layers
set sides [dict get {
    tbc_slice {
        west {in_*}
        east {rt_* rq_* st_* cfg_*}
        south {clk}
    }
    tbc_extract {
        west {rq1_* rt1_* st1_* rq2_* rt2_* st2_* clk}
        north {rq0_* rt0_* st0_*}
        south {rq3_* rt3_* st3_* trg_*}
        east {o_*}
    }
    tbc_top {
        west {ch* clk}
        south {trig_*}
        east {out_*}
        north {s_axil_* axi_phase}
    }
} $level]
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[level_of $layer] < [level_of $min_routing_layer] || [level_of $layer] > [level_of $target_top_layer]} {
                lappend wrong_layer "$name on $layer"
            }
            if {[$box xMin] <= [$die xMin]} {
                set side west
            } elseif {[$box xMax] >= [$die xMax]} {
                set side east
            } elseif {[$box yMin] <= [$die yMin]} {
                set side south
            } else {
                set side north
            }
            dict for {expected patterns} $sides {
                foreach pattern $patterns {
                    if {[string match $pattern $name] && $side ne $expected} {
                        lappend wrong_side "$name on $side, target $expected"
                    }
                }
            }
        }
    }
}
result [expr {[llength $wrong_side] == 0}] "pins off their side: [llength $wrong_side] [lrange $wrong_side 0 4]"
result [expr {[llength $wrong_layer] == 0}] "pins off the routing layers: [llength $wrong_layer] [lrange $wrong_layer 0 4]"

# Routing and supply layers
result [expr {$max_routing_layer eq $target_top_layer}] "top routing layer setting $max_routing_layer, target $target_top_layer"
result [expr {$min_routing_layer eq "M2"}] "bottom routing layer setting $min_routing_layer, target M2"
result [expr {$grid_top_layer eq $target_supply_layer}] "power grid top layer setting $grid_top_layer, target $target_supply_layer"
set grid_top 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set grid_top [expr {max($grid_top, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
}
result [expr {$grid_top == [level_of $target_supply_layer]}] "power grid reaches M$grid_top, target $target_supply_layer"

# Scan chains: follow each one from its scan_in port through SI and QN,
# and through the buffers that the flow put on the way
proc next_scan_flop {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[string match BUF* $master] && [$iterm isInputSignal]} {
            set found [next_scan_flop [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}
set chained 0
set longest 0
set bad_ends {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set length 0
    set last ""
    while {$net ne "NULL" && $length <= $flops} {
        set flop [next_scan_flop $net]
        if {$flop eq ""} break
        set last $flop
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    incr chained $length
    set longest [expr {max($longest, $length)}]
    if {$last ne "" && [regexp {sync.*stage1} [$last getName]]} {
        lappend bad_ends "chain $chain ends on [$last getName]"
    }
}
if {$chained > 0} {
    result [expr {$longest <= $target_chain_length}] "longest scan chain $longest flops, target at most $target_chain_length"
    result [expr {$max_chain_length <= $target_chain_length}] "chain length setting $max_chain_length, target at most $target_chain_length"
    result [expr {$chained == $flops}] "scan flops on a chain: $chained of $flops"
    result [expr {[llength $bad_ends] == 0}] "chains ending on a synchronizer's first stage: [llength $bad_ends] $bad_ends"
} else {
    puts "note  scan chains are not stitched"
}

if {$failures > 0} {
    puts "$level: $failures floorplan or scan targets missed"
    exit 1
}
puts "$level: floorplan and scan targets met"
