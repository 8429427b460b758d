# Placement: scan flops, global placement, scan chains, repair, legalization

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

read_db $build/3_pdn.odb
utl::teeStringBegin
read_sdc $project/flow/constraints/$level.func.sdc
if {[regexp {WARNING STA-\d+[^\n]*} [utl::teeStringEnd] message]} {
    error "the constraints do not read cleanly: $message"
}
# The platform gives M8 and M9 no resistance, so they take the values of
# the extraction rules.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set db [ord::get_db]
set block [ord::get_db_block]
set stop [expr {[info exists ::env(PLACE_STOP)] ? $::env(PLACE_STOP) : "detailed"}]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Scan flops
# Every DFFHQN becomes the SDFH of its size and threshold, under its own
# name. SE and SI stay open until the chains are stitched after global
# placement: with scan_en on 4,000 loads, the timing-driven placer would
# keep a buffer chain on it.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
        lappend flops [list [$inst getName] [$db findMaster SDFHx${size}_ASAP7_75t_$vt]]
    }
}
foreach flop $flops {
    lassign $flop name master
    set inst [$block findInst $name]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
}
puts "scan flops: [llength $flops]"

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains
# Every SE goes to scan_en. Flops are dealt out to the chains in vertical
# bands, west to east, and each chain runs through its band from south to
# north. A chain must not end on a synchronizer's first stage.
set scan_en [[$block findBTerm scan_en] getNet]

# Clock domain of a flop: the clock gates and buffers that its clock pin
# passes on the way to the clock port, read up to the first register group
# gate of the divider (clk_axi) or the port (clk).
proc clock_domain {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return clk
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master] && [string match *divider* [$driver getName]]} {
            return clk_axi
        }
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "clock of [$flop getName] comes from $master"
        }
    }
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] connect $scan_en
        lassign [$inst getLocation] x y
        lappend scan_flops [list $inst $x $y [clock_domain $inst]]
    }
}

# The level's own chains are the scan inputs that reach no partition, in
# the order of their indices.
set chain_ports {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend chain_ports $index
    }
}
set chain_ports [lsort -integer $chain_ports]
set scan_chains [llength $chain_ports]
if {$scan_chains == 0} {
    error "no scan input is free for the level's own chains"
}

set flop_count [llength $scan_flops]
set chain_length [expr {int(ceil(double($flop_count) / $scan_chains))}]
if {$chain_length > $max_chain_length} {
    puts "Warning: $flop_count scan flops need chains of $chain_length, over $max_chain_length"
}

# The clk_axi flops come first, so that at most one chain holds both
# clocks. That chain runs through its clk_axi flops before its clk flops,
# with a lockup latch between them.
set scan_flops [lsort -integer -index 1 $scan_flops]
set scan_flops [concat [lsearch -all -inline -index 3 $scan_flops clk_axi] [lsearch -all -inline -index 3 $scan_flops clk]]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $scan_flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    set members [lsort -decreasing -index 3 [lsort -integer -index 2 $members]]
    if {[llength $members] == 0} continue
    if {[regexp {sync.*stage1} [[lindex $members end 0] getName]] && [llength $members] > 1} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set port_index [lindex $chain_ports $chain]
    set previous [[$block findBTerm "scan_in\[$port_index\]"] getNet]
    set previous_domain ""
    set previous_clock ""
    foreach member $members {
        lassign $member inst x y domain
        # The latch is open while the clk_axi flop before it holds its
        # output, so the clk flop after it takes that value on the next
        # edge whatever the skew between the two clocks.
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            $lockup setLocation $x $y
            $lockup setPlacementStatus PLACED
            [$lockup findITerm CLK] connect $previous_clock
            [$lockup findITerm D] connect $previous
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$lockup findITerm Q] connect $previous
            incr lockups
        }
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        set previous_domain $domain
        set previous_clock [[$inst findITerm CLK] getNet]
    }

    # The port's tie cell goes, and the port joins the last flop's output.
    set port [$block findBTerm "scan_out\[$port_index\]"]
    set tie_net [$port getNet]
    $port disconnect
    foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
    $port connect $previous
}
puts "scan chains: $scan_chains of up to $chain_length flops, $lockups lockup latches"

# Constraint coverage
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained [string trim [utl::teeStringEnd]]
if {$unconstrained ne ""} {
    error "unconstrained endpoints:\n$unconstrained"
}

if {$stop eq "global"} {
    write_db $build/3_3_global.odb
    exit
}

# Tie cells
# Every constant input gets a tie cell of its own beside it, so that no
# tie net crosses the die.
foreach port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout -separation 0.5 $port
}

# The level's own placement steps
if {[file exists $project/flow/$level/place.tcl]} {
    source $project/flow/$level/place.tcl
}

# Repair and legalization
# Setup only, at the slow corner with the constraints' derates and
# uncertainty. Hold waits for the clock tree.
estimate_parasitics -placement
buffer_ports
# No gain buffering. It added a fifth to the extractor's cell area, which
# then failed detailed routing, and put 5,218 buffers into the slice, 764 of
# them BUFx24. Without it the slice took 1.5 mW less at full load after the
# tree, and its setup slack there was 19 ps better (run r10).
repair_design
repair_timing -setup -skip_last_gasp
detailed_placement

# Legalization moves cells off their repaired positions, so the worst
# paths are repaired once more and the moved cells legalized again.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Timing at the slow corner, functional mode
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# Utilization: placed cells and macros over the core
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization_placed [expr {100.0 * $placed_area / ([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]])}]

set summary [open $reports/timing_summary.txt w]
puts $summary [format "%-12s %-10s %10s %10s %10s %10s" level stage "WNS (ps)" "TNS (ps)" "hold (ps)" "util (%)"]
puts $summary [format "%-12s %-10s %10.1f %10.1f %10.1f %10.1f" $level place \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $utilization_placed]
close $summary

# Long paths: the worst path of each register group, with its logic depth
set groups {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
    set startpoint [get_full_name [get_property $path_end startpoint]]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    regsub -all {\[\d+\]} "[lindex [split $startpoint /] 0] [lindex [split $endpoint /] 0]" {[*]} group
    if {[dict exists $groups $group]} continue
    set depth 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr depth
        }
    }
    if {![get_property [get_property $path_end startpoint] is_port]} {
        incr depth -1
    }
    dict set groups $group [format "%8.1f %6d  %-50s %s" [get_property $path_end slack] $depth $startpoint $endpoint]
}
set paths [open $reports/place_long_paths.txt w]
puts $paths [format "%8s %6s  %-50s %s" "slack" "depth" "startpoint" "endpoint"]
foreach line [lrange [dict values $groups] 0 39] {
    puts $paths $line
}
close $paths

report_design_area
write_db $build/4_place.odb
