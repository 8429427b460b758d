# Slew at SS after the ECO: pins over their limit on the extracted routes
# of the ECO's result are repaired, and the changed nets routed again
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
set step slew
set output 5_5_slew

read_db $build/5_4_eco.odb
set block [ord::get_db_block]
source $project/flow/scripts/net_names.tcl
read_spef $build/5_4_eco.spef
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

set before [over_limit]
record before "on the ECO's routes"
if {$before == 0} {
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
for {set round 1} {$round <= 3 && [over_limit] > 0} {incr round} {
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
    if {$round == 1} {
        repair_design -slew_margin 10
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
        if {$round == 1} {
            file copy -force $build/5_4_eco.odb $build/$output.odb
            file copy -force $build/5_4_eco.spef $build/$output.spef
            file copy -force $reports/eco_drc_shift.rpt $reports/eco_drc_$step.rpt
        }
        break
    }
    set blocked_record $reports/eco_blocked_$step.txt
    if {[file exists $blocked_record]} {
        set file [open $blocked_record]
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
    record after_$round "round $round: [dict size $reroute] nets routed again"
}

