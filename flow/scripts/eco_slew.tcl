# Slew at SS after the ECO: pins over their limit on the extracted routes
# of the ECO's result are repaired, clock leaves held back by their wires
# and late clock branches are mended, and the changed nets routed again
#
# The ECO repairs slew at each round's own corner before that round's timing
# repair, and times its new cells on estimates: extract_parasitics leaves
# the timer on them until the SPEF is read back. In the release run the
# top's setup round put a BUFx2 (wire4346) at the far end of 150 um from
# scan_out[3]'s port buffer, whose input then read 333.9 ps against 320 ps
# at SS, and the two FF rounds after it do not time SS. This stage reads the
# ECO's SPEF at SS, and changes nothing where no pin is over its limit: its
# database and SPEF are then the ECO's, byte for byte. In run r12 one round
# left one pin over: its repair put a BUFx2 (wire4475) on a test_mode net of
# 87 um to a clock gate's SE, which read 333.6 ps once routed.

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
set reports $build/reports
# The clock's changes move registers' arrivals (run r14's slice: a moved
# leaf's registers ended 14 ps ahead of their neighbours at FF, and five
# scan paths missed hold by up to 7 ps). A session at FF then repairs hold
# on the SS session's extracted routes and writes the stage's result again.
# A last session repairs hold at SS in the same way, since the ECO repairs
# hold at FF alone (run r15's slice: after the clock's changes, scan_in[7]
# missed hold at SS by 4.8 ps into a register whose leaf ended 71 ps after
# the port's reference register, and held +4.0 ps at FF).
set hold_session [expr {[info exists ::env(SLEW_SESSION)] ? $::env(SLEW_SESSION) eq "hold" : $corner eq "FF"}]
set step [expr {$hold_session ? "slew_hold" : "slew"}]
set input [expr {$hold_session ? "5_5_slew" : "5_4_eco"}]
set output 5_5_slew

read_db $build/$input.odb
source $project/flow/scripts/clock_cells.tcl
source $project/flow/scripts/net_names.tcl
read_spef $build/$input.spef
source $project/flow/scripts/session.tcl

# Pins over their limit, and the figures of the session
proc over_limit {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -max_count 1000000
    set report [sta::redirect_string_end]
    return [regexp -all -line {\(VIOLATED\)$} $report]
}

proc record {when note} {
    global level corner reports step
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_${step}_electrical_${corner}_$when.txt
    report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/eco_${step}_setup_${corner}_$when.txt
    set summary [open $reports/timing_summary.txt a]
    puts $summary [format "%-12s %-10s %10.1f %10.1f %10.1f %10s  %s: %d pins over the slew or capacitance limit, %s" \
        $level "eco $corner slew" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] - $when [over_limit] $note]
    close $summary
}

# Clock leaves and late branches
# The clock slew bar is read at TT on the extracted routes. A leaf buffer
# that stands far from its registers leaves a slow edge at them however
# strong it is, since the wire's own resistance then sets the edge (run
# r13's slice: a BUFx8 32 um from 13 registers of the power estimator,
# 22.7 ps at its output and 77.1 ps at the registers at TT). A leaf counts
# as held back by its wire where its slowest clock pin is over 55 ps and at
# least 25 ps slower than the buffer's output at SS. Its buffer moves to the
# centre of its registers where it stands more than 10 um from it. In any
# leaf, a register over 55 ps and still more than 20 um from the buffer
# moves (run r15's extractor: table_request and two other registers 60 um
# from a BUFx8 whose other 10 registers sit beside it, 72.0 ps at SS
# against 47.6 at the buffer, and 62.2 ps at TT). Such a register moves
# to the nearest leaf of the same clock (the same gate enable, or the free
# branch) whose buffer is less than half as far and drives within 15 ps of
# its own. Where there is none, it gets a buffer halfway along the wire,
# shared with such registers of its leaf within 10 um (run r13's
# extractor: table_request hung 70 um from its leaf's 12 other registers,
# with no other free leaf within 40 um). That buffer goes in only over
# 65 ps at SS, since it makes the register late against the registers at
# ports, and a port reaches nearly every register (scan_en every scan
# flop's SE): run r21's top gave u_capture_control.capture_level one at
# 56.7 ps, and it then ended 55.7 ps after their mean at SS (the limit is
# 50 ps). The clock slew bar of 60 ps at TT stands near 70 ps at SS (run
# r21's top: 43.8 ps at SS for 36.3 ps at TT at the slowest clock pins).
proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_sinks {} {
    global block
    set sinks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
            lappend sinks $clock
        }
    }
    return $sinks
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# The gate enable above a leaf, or free where only buffers lead to the port
proc clock_domain {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return free
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return "gate [[[$inst findITerm ENA] getNet] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc clock_leaf_plan {} {
    set leaves {}
    foreach sink [clock_sinks] {
        set net [$sink getNet]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
            dict set leaves [$net getName] $net
        }
    }
    set moves {}
    set slow_pins {}
    dict for {name net} $leaves {
        set driver [$net getFirstOutput]
        set driver_slew [get_property [pin_of $driver] slew_max]
        set worst 0.0
        set sum_x 0.0
        set sum_y 0.0
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set slew [get_property [pin_of $iterm] slew_max]
            set worst [expr {max($worst, $slew)}]
            lassign [centre $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend loads [list $iterm $slew]
        }
        if {$worst <= 55.0} {
            continue
        }
        set buffer [$driver getInst]
        set place [centre $driver]
        set middle [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
        if {$worst - $driver_slew >= 25.0 && [distance $place $middle] > [ord::microns_to_dbu 10.0]} {
            dict set moves [$buffer getName] [list $buffer {*}$middle $driver_slew $worst [distance $place $middle]]
            set place $middle
        }
        foreach load $loads {
            lassign $load iterm slew
            if {$slew > 55.0 && [distance [centre $iterm] $place] > [ord::microns_to_dbu 20.0]} {
                lappend slow_pins [list $iterm $net $place $slew]
            }
        }
    }

    # Other leaves of the same clock for registers far from their own
    set domains {}
    dict for {name net} $leaves {
        dict lappend domains [clock_domain $net] $net
    }
    set reconnections {}
    set splits {}
    set kept {}
    foreach entry $slow_pins {
        lassign $entry iterm own place slew
        set here [centre $iterm]
        set own_arrival [get_property [pin_of [$own getFirstOutput]] arrival_max_rise]
        set nearest ""
        foreach net [dict get $domains [clock_domain $own]] {
            if {$net eq $own || [dict exists $moves [[[$net getFirstOutput] getInst] getName]]
                || abs([get_property [pin_of [$net getFirstOutput]] arrival_max_rise] - $own_arrival) > 15.0} {
                continue
            }
            set far [distance $here [centre [$net getFirstOutput]]]
            if {$nearest eq "" || $far < $nearest_distance} {
                set nearest $net
                set nearest_distance $far
            }
        }
        if {$nearest ne "" && $nearest_distance < 0.5 * [distance $here $place]} {
            lappend reconnections [list $iterm $own $nearest $slew [distance $here $place] $nearest_distance]
        } elseif {$slew <= 65.0} {
            lappend kept [list $iterm $own $slew [distance $here $place]]
        } else {
            lappend splits [list $iterm $own $place $slew [distance $here $place]]
        }
    }
    return [list $moves $reconnections $splits $kept]
}

# Registers at ports must arrive within 50 ps of the mean. The tree's short
# buffers balance its branches on placement estimates, and a branch whose
# registers are spread along the macro row then ends later once routed
# (run r13's slice: the read gate's 16 bank and lane selects, spread over
# 64 um, at 335 to 349 ps at SS against a mean of 291). A branch whose
# latest register ends more than 35 ps after the mean loses the fewest
# short buffers that bring that register within 25 ps, as long as its
# earliest stays within 40 ps ahead of the mean. The latest register, not
# the branch's mean, since a register that gets a buffer of its own along
# its wire ends about as late as before (run r14's slice: one short buffer
# went on the mean's 52.9 ps, and bank_select[0] still ended 55.1 ps late).
proc mean_arrival_of {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [get_property [pin_of $iterm] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

proc late_branches {} {
    global block
    set mean [mean_arrival_of [clock_sinks]]
    set chains {}
    foreach inst [$block getInsts] {
        if {[regexp {^clock_pad_(.+)_\d+$} [$inst getName] name chain]} {
            dict lappend chains $chain [list $inst [get_property [pin_of [$inst findITerm Y]] arrival_max_rise]]
        }
    }
    # A chain's buffers in the order of the clock, since the tree's second
    # pass puts its buffers ahead of the first pass's
    set cuts {}
    dict for {chain pads} $chains {
        set stages [lmap pad [lsort -real -index 1 $pads] {lindex $pad 0}]
        set count [llength $stages]
        set first [lindex $stages 0]
        set last [lindex $stages end]
        set registers [branch_registers [[$last findITerm Y] getNet]]
        if {[llength $registers] == 0} {
            continue
        }
        set arrivals [lmap iterm $registers {get_property [pin_of $iterm] arrival_max_rise}]
        set late [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
        set early [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
        if {$late <= 35.0} {
            continue
        }
        set stage_delay [expr {([get_property [pin_of [$last findITerm Y]] arrival_max_rise]
                                - [get_property [pin_of [$first findITerm A]] arrival_max_rise]) / $count}]
        set remove [expr {min($count, int(ceil(($late - 25.0) / $stage_delay)))}]
        while {$remove > 0 && $early - $remove * $stage_delay < -40.0} {
            incr remove -1
        }
        dict set cuts $chain [list $stages $remove $late $stage_delay [llength $registers]]
    }
    return $cuts
}

# The plan, read before any change
set moves {}
set reconnections {}
set splits {}
set kept {}
set branches {}
if {!$hold_session} {
    lassign [clock_leaf_plan] moves reconnections splits kept
    set branches [late_branches]
    set file [open $reports/eco_clock_$step.txt w]
    dict for {name move} $moves {
        lassign $move buffer x y driver_slew worst far
        puts $file [format "leaf buffer %s moves %.1f um to its registers' centre: output %.1f ps, slowest clock pin %.1f ps at SS" \
            $name [ord::dbu_to_microns [expr {round($far)}]] $driver_slew $worst]
    }
    foreach entry $reconnections {
        lassign $entry iterm own nearest slew far nearest_distance
        puts $file [format "register %s moves from leaf %s (%.1f um, %.1f ps at SS) to leaf %s (%.1f um)" \
            [[$iterm getInst] getName] [$own getName] [ord::dbu_to_microns [expr {round($far)}]] $slew \
            [$nearest getName] [ord::dbu_to_microns [expr {round($nearest_distance)}]]]
    }
    foreach entry $splits {
        lassign $entry iterm own place slew far
        puts $file [format "register %s gets a buffer halfway along %.1f um of leaf %s (%.1f ps at SS)" \
            [[$iterm getInst] getName] [ord::dbu_to_microns [expr {round($far)}]] [$own getName] $slew]
    }
    foreach entry $kept {
        lassign $entry iterm own slew far
        puts $file [format "register %s stays %.1f um along leaf %s, with no buffer under 65 ps (%.1f ps at SS)" \
            [[$iterm getInst] getName] [ord::dbu_to_microns [expr {round($far)}]] [$own getName] $slew]
    }
    dict for {chain cut} $branches {
        lassign $cut stages remove late stage_delay registers
        puts $file [format "branch %s: %d registers, the latest %.1f ps after the mean at SS, %d of %d short buffers of %.1f ps go" \
            $chain $registers $late $remove [llength $stages] $stage_delay]
    }
    close $file
}
set clock_changes [expr {[dict size $moves] + [llength $reconnections] + [llength $splits] + [dict size $branches]}]

# Setup allowance of the hold session at FF
# The session at FF sees FF alone, so its hold repair keeps to the setup
# allowance at SS, as the ECO's hold rounds do. The slew session writes
# the record of SS slacks at its end, on the database that the FF session
# reads: the ECO's records came before its shift round's buffers and
# this stage's changes.
source $project/flow/scripts/setup_allowance.tcl
set setup_record $build/5_5_slew_setup_slack.txt

proc hold_violators {} {
    return [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
}

if {$hold_session} {
    set before [hold_violators]
    record before "$before hold endpoints failing, on the slew round's routes"
    if {$before == 0} {
        exit
    }
}
set before [over_limit]
if {!$hold_session} {
    record before "on the ECO's routes"
}
if {!$hold_session && $before == 0 && $clock_changes == 0} {
    write_slack_record $setup_record
    file copy -force $build/5_4_eco.odb $build/$output.odb
    file copy -force $build/5_4_eco.spef $build/$output.spef
    file copy -force $reports/eco_drc_shift.rpt $reports/eco_drc_$step.rpt
    exit
}

# The pins over their slew or capacitance limit
proc pins_over_limit {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -max_count 1000000
    set report [sta::redirect_string_end]
    return [lsort -unique [regexp -all -inline -line {^\S+(?=\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$)} $report]]
}

# A pin's driver swapped for the smallest cell of the same function and
# threshold voltage with at least twice its drive (the xN of its name),
# or the strongest there is; once a round for each driver
proc upsize_driver {pin} {
    global block
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin]] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        puts "ECO slew: $pin has no single driving cell pin, left as it is"
        return
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $drivers]]]
    if {[dict exists $::upsized [$inst getName]]} {
        return
    }
    dict set ::upsized [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
        puts "ECO slew: [$inst getName] ($master) is a register or clock gate, left as it is"
        return
    }
    if {![regexp {^([A-Za-z0-9]+)x(\d+)[a-z]*(_ASAP7_\S+)$} $master name base drive flavour]} {
        puts "ECO slew: [$inst getName] ($master) has no drive in its name, left as it is"
        return
    }
    set choice {}
    set choice_area 0
    set strongest {}
    set strongest_drive $drive
    set own [lindex [get_lib_cells */$master] 0]
    foreach cell [get_lib_cells */${base}x*$flavour] {
        set cell_name [get_name $cell]
        if {![regexp {^[A-Za-z0-9]+x(\d+)[a-z]*_ASAP7_\S+$} $cell_name name cell_drive]
            || [string match *x1p* $cell_name] || [string match *xp* $cell_name]
            || ![sta::equiv_cells $own $cell]} {
            continue
        }
        set area [get_property $cell area]
        if {$cell_drive >= 2 * $drive && ($choice eq "" || $area < $choice_area)} {
            set choice $cell_name
            set choice_area $area
        }
        if {$cell_drive > $strongest_drive} {
            set strongest $cell_name
            set strongest_drive $cell_drive
        }
    }
    if {$choice eq ""} {
        set choice $strongest
    }
    if {$choice eq ""} {
        puts "ECO slew: [$inst getName] ($master) is the strongest of its kind, left as it is"
        return
    }
    $inst swapMaster [[ord::get_db] findMaster $choice]
    puts "ECO slew: [$inst getName] $master -> $choice, for $pin"
}

# Up to three rounds: a round repairs on estimates for the nets that it
# changes, so a new buffer's input can read over the limit once routed
# (run r12's top: slew_buffer4351/A at 333.6 ps after one round). Each
# further round repairs what the previous one left, on its extracted routes.
for {set round 1} {$round <= ($hold_session ? 1 : 3) && ($hold_session || [over_limit] > 0 || ($round == 1 && $clock_changes > 0))} {incr round} {
    # Cells and connections before the change
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set connections {}
    foreach net [$block getNets] {
        dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    }

    # Repair, with the margin of the ECO's rounds. repair_design can count
    # a net as repaired and change nothing: on run r12's top, a second
    # round on the extracted routes left wire4475's net as it was. Later
    # rounds therefore step up the driver of each net with a pin over.
    global_route -start_incremental
    if {$hold_session} {
        set allowance_pins {}
        if {$corner eq "FF"} {
            set allowance_pins [apply_setup_allowance $setup_record]
        }
        repair_timing -hold -hold_margin 10
        release_setup_allowance $allowance_pins
    } elseif {$round == 1} {
        repair_design -slew_margin 10
        # The clock's changes, after the repair so that it sees none of them.
        # A moved buffer leaves the list of cells, so that it is neither
        # locked nor left at an illegal place, and its nets are routed again.
        dict for {name move} $moves {
            lassign $move buffer x y
            $buffer setLocation [expr {int($x)}] [expr {int($y)}]
            dict unset cells $name
            puts "ECO slew: clock leaf buffer $name moved to its registers"
        }
        foreach entry $reconnections {
            lassign $entry iterm own nearest
            $iterm disconnect
            $iterm connect $nearest
            puts "ECO slew: [[$iterm getInst] getName] moved from clock leaf [$own getName] to [$nearest getName]"
        }
        set split_count 0
        set split_nets {}
        foreach entry $splits {
            lassign $entry iterm own place
            set here [centre $iterm]
            set shared ""
            foreach {other net} $split_nets {
                if {[lindex $other 0] eq $own && [distance [lindex $other 1] $here] < [ord::microns_to_dbu 10.0]} {
                    set shared $net
                }
            }
            if {$shared ne ""} {
                $iterm disconnect
                $iterm connect $shared
                puts "ECO slew: [[$iterm getInst] getName] joins [$shared getName]"
                continue
            }
            lassign $here x y
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] clock_split_[incr split_count]]
            $buffer setLocation [expr {int(($x + [lindex $place 0]) / 2)}] [expr {int(($y + [lindex $place 1]) / 2)}]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block clock_split_${split_count}_net]
            $net setSigType CLOCK
            $iterm disconnect
            $iterm connect $net
            [$buffer findITerm A] connect $own
            [$buffer findITerm Y] connect $net
            lappend split_nets [list $own $here] $net
            puts "ECO slew: [[$iterm getInst] getName] driven from clock leaf [$own getName] through [$buffer getName]"
        }
        dict for {chain cut} $branches {
            lassign $cut stages remove
            foreach pad [lrange $stages end-[expr {$remove - 1}] end] {
                set pad_input [[$pad findITerm A] getNet]
                set pad_output [[$pad findITerm Y] getNet]
                foreach iterm [$pad_output getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm disconnect
                        $iterm connect $pad_input
                    }
                }
                puts "ECO slew: short buffer [$pad getName] of branch $chain removed"
                odb::dbInst_destroy $pad
                odb::dbNet_destroy $pad_output
            }
        }
    } else {
        set ::upsized {}
        foreach pin [pins_over_limit] {
            upsize_driver $pin
        }
    }

    # Only new and resized cells move
    source $project/flow/scripts/eco_place.tcl
    place_changed_cells $block $cells

    # Every net on a new, resized or moved cell is routed again, with the nets
    # that an earlier session of this stage listed (make runs up to six).
    set reroute {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set again [expr {![dict exists $connections $name]
                         || [dict get $connections $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]}]
        foreach iterm [$net getITerms] {
            if {$again} {
                break
            }
            set inst [$iterm getInst]
            set again [expr {![dict exists $cells [$inst getName]]
                             || [dict get $cells [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]}]
        }
        if {$again} {
            dict set reroute $name $net
        }
    }
    if {[dict size $reroute] == 0} {
        # Nothing changed: the last round's database and SPEF stand, or
        # the ECO's where this is the first round
        puts "ECO slew: round $round changed no net"
        if {$round == 1 && !$hold_session} {
            file copy -force $build/5_4_eco.odb $build/$output.odb
            file copy -force $build/5_4_eco.spef $build/$output.spef
            file copy -force $reports/eco_drc_shift.rpt $reports/eco_drc_$step.rpt
        }
        break
    }
    # Nets that stopped the router in this stage's earlier sessions or in
    # the ECO's rounds
    set blocked_record $reports/eco_blocked_$step.txt
    foreach record [glob -nocomplain $reports/eco_blocked_*.txt] {
        set file [open $record]
        foreach name [split [string trim [read $file]] \n] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                dict set reroute $name $net
            }
        }
        close $file
    }
    dict for {name net} $reroute {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set file [open $reports/eco_nets_$step.txt w]
    puts $file [join [dict keys $reroute] \n]
    close $file
    puts "ECO slew: [dict size $reroute] nets to route again"
    global_route -end_incremental -congestion_report_file $reports/congestion_eco_$step.rpt

    # A stop on a pin without access point (DRT-1231), or violations at the
    # end, list their nets for the next session, as in the ECO's rounds.
    set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/eco_drc_$step.rpt -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    set names {}
    set violations 0
    if {$failed} {
        foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 $slash-1]]
            if {$inst ne "NULL"} {
                lappend names [[[$inst findITerm [string range $pin $slash+1 end]] getNet] getName]
            }
        }
    } else {
        set file [open $reports/eco_drc_$step.rpt]
        set text [read $file]
        set violations [regexp -all -line {^\s*violation type} $text]
        foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
            foreach source [split [string trim $sources]] {
                if {[string match net:* $source] && [string range $source 4 end] ni {VDD VSS}} {
                    lappend names [string range $source 4 end]
                }
            }
        }
        close $file
    }
    if {$failed || $violations > 0} {
        set file [open $blocked_record a]
        puts $file [join [lsort -unique $names] \n]
        close $file
        error "detailed route left [llength [lsort -unique $names]] nets to route again ([expr {$failed ? $message : "$violations violations"}])"
    }
    check_antennas -report_file $reports/eco_antennas_$step.txt
    # The figures after, on the new routes as extracted and read back
    source $project/flow/scripts/eco_write.tcl
    record after_$round "round $round: [dict size $reroute] nets routed again[expr {$hold_session ? ", [hold_violators] hold endpoints failing" : ""}]"
}
if {!$hold_session} {
    write_slack_record $setup_record
}
