# ECO on the routed database: setup at SS, hold at FF in each mode, changed
# nets routed again

# One session a step: extract, setup (SS), hold (FF), slack (SS), shift
# (FF), check (SS)
# The shift round repairs hold in scan shift mode, whose ports keep no
# budget but the tester's: at the top, the AXI4-Lite inputs missed hold at
# FF by 14 ps in shift after the functional hold round had met. The slack
# step times the hold round's result at SS, so that the shift round's
# setup allowance is what the hold round's buffers left.
set step $::env(ECO_STEP)
set mode [expr {$step eq "shift" ? "shift" : "func"}]
# A check session can time another round's result, in either mode
if {$step eq "check" && [info exists ::env(MODE)]} {
    set mode $::env(MODE)
}

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

set input [dict get {extract 5_3_route setup 5_3_route hold 5_4_1_setup slack 5_4_2_hold shift 5_4_2_hold check 5_4_eco} $step]
if {$step eq "check" && [info exists ::env(ECO_INPUT)]} {
    set input $::env(ECO_INPUT)
}
set reports $build/reports

read_db $build/$input.odb
set block [ord::get_db_block]
source $project/flow/scripts/net_names.tcl

# Parasitics of the input
# extract_parasitics rewrites the wires of every net in its own order and
# drops the router's patches. A detailed route on such wires broke 608 nets
# that no edit had touched, so the input is extracted in a session of its
# own, and a routing session extracts only once its database is written.
if {$step eq "extract"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$input.spef
    file delete {*}[glob -nocomplain $reports/eco_blocked_*.txt]
    exit
}

# Parasitics come before the constraints, as in sign-off, since the port
# budgets count from the register nearest the mean clock arrival, chosen
# when the SDC is read.
read_spef $build/$input.spef
source $project/flow/scripts/session.tcl

# Figures
proc violators {side} {
    return [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
}

proc routing_violations {report} {
    if {![file exists $report]} {
        return -
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

# Pins over their slew limit
proc slew_violations {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -max_count 1000000
    set report [sta::redirect_string_end]
    return [regexp -all -line {\(VIOLATED\)$} $report]
}

proc record {when note} {
    global level corner reports step mode
    report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/eco_${step}_setup_${corner}_$when.txt
    report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/eco_${step}_hold_${corner}_$when.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_${step}_electrical_${corner}_$when.txt
    set summary [open $reports/timing_summary.txt a]
    puts $summary [format "%-12s %-10s %10.1f %10.1f %10.1f %10s  %s: %d setup and %d hold endpoints failing, %d pins over the slew limit, %s" \
        $level [string trim "eco $corner [string map {func {}} $mode]"] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] - $when [violators max] [violators min] [slew_violations] $note]
    close $summary
}

# Setup slack at SS for the hold rounds, and the allowance that they read
source $project/flow/scripts/setup_allowance.tcl
# Each hold round reads the record of the round before it: the shift round
# the slack step's, written after the functional hold round's buffers, so
# that delay the first round added on a path is not allowed again.
set slack_records [dict create hold $build/5_4_1_setup_slack.txt shift $build/5_4_2_hold_slack.txt]

set input_report [dict get {setup route_drc.rpt hold eco_drc_setup.rpt slack eco_drc_hold.rpt shift eco_drc_hold.rpt check eco_drc_shift.rpt} $step]
set input_violations "[routing_violations $reports/$input_report] routing violations"
if {$step eq "check"} {
    record after "$input_violations, all rounds"
    exit
}
if {$step eq "slack"} {
    record after "$input_violations, functional hold round"
    write_slack_record [dict get $slack_records shift]
    exit
}
record before $input_violations
set output [dict get {setup 5_4_1_setup hold 5_4_2_hold shift 5_4_eco} $step]

# Cells and connections before the change
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set connections {}
foreach net [$block getNets] {
    dict set connections [$net getName] [net_pins $net]
}

# Repair
# Setup repair keeps every buffer, so that no hold buffer of the earlier
# stages goes. Both margins are those of the clock tree stage.
global_route -start_incremental
set setup_margin 10
# A hold round sees FF alone: its setup allowance at SS applies to the slew
# repair as well as to hold repair (run r21's top: a split buffer of the
# functional hold round, on 24 loads of a net at 308 ps at FF and 280 ps at
# SS, took the output skid buffer's paths from +26.2 to -13.1 ps at SS).
set allowance_pins {}
if {$step ne "setup"} {
    set allowance_pins [apply_setup_allowance [dict get $slack_records $step]]
}
# Slew and capacitance first in each round, at its own corner, since
# routed wires run longer than the estimates that the earlier repairs saw.
# The margin covers the router's later edits, which also reach nets that
# no repair touched.
set slew_margin 10
repair_design -slew_margin $slew_margin

# Loads left over the slew margin
# repair_design can count a net as repaired and change nothing. At FF it did
# so on a routed net of 87 loads with 22 of them over the limit, which it
# buffered at SS, and again on the net of its new buffer at 314 ps. Each
# net's loads above the margin go behind buffers of their own, at most
# split_fanout loads to a buffer at their centre, cut along the longer side
# of their spread. One buffer for all 59 such loads of a top net took
# 138 ps, on the path that then missed setup at sign-off.
# In a hold round, a load stays on its driver where a path through it ends
# at a register in the record, whose setup slack at FF within the allowance
# is then at most (150 - 10) / 2.5 ps. A split buffer's delay at SS is no
# fixed multiple of its delay at FF, since it moves the net's wire behind
# it: on run r21's top one took the output skid buffer's paths from
# +47.0 ps to -4.9 ps at SS, where its load pin had 25.9 ps at FF.
set split_buffer BUFx6f_ASAP7_75t_R
set split_fanout 16
set split_allowance [expr {($allowance_bound - $allowance_margin) / 2.5}]
foreach net [get_nets *] {
    sta::redirect_string_begin
    report_check_types -max_slew -net $net
    set report [sta::redirect_string_end]
    if {![regexp -line {^\S+\s+(\S+)\s+(\S+)\s+\S+ \((MET|VIOLATED)\)$} $report line limit slew]
        || $slew <= (1 - $slew_margin / 100.0) * $limit} {
        continue
    }
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property $pin slew_max] > (1 - $slew_margin / 100.0) * $limit && ![sta::is_clock $pin]} {
            if {$step ne "setup" && [get_property $pin slack_max] < $split_allowance} {
                puts "ECO: [get_full_name $pin] stays on [get_full_name $net], with [format %.1f [get_property $pin slack_max]] ps of setup allowance at FF"
                continue
            }
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
            lappend loads [list $pin $pin_x $pin_y]
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set parts [expr {int(ceil([llength $loads] / double($split_fanout)))}]
    set size [expr {int(ceil([llength $loads] / double($parts)))}]
    for {set part 0} {$part < $parts} {incr part} {
        set members [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        set x 0
        set y 0
        foreach member $members {
            set x [expr {$x + [lindex $member 1]}]
            set y [expr {$y + [lindex $member 2]}]
        }
        set centre [list [ord::dbu_to_microns [expr {$x / [llength $members]}]] [ord::dbu_to_microns [expr {$y / [llength $members]}]]]
        insert_buffer -buffer_cell $split_buffer -load_pins [lmap member $members {lindex $member 0}] \
            -location $centre -buffer_name slew_buffer -net_name slew_net
    }
    puts "ECO: [llength $loads] loads of [get_full_name $net] over [expr {100 - $slew_margin}]% of the slew limit behind $parts buffers"
}

if {$step eq "setup"} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
} else {
    repair_timing -hold -hold_margin 10
    release_setup_allowance $allowance_pins
}

# Placement of the changed cells
# Unchanged cells are locked, so only new and resized cells move.
source $project/flow/scripts/eco_place.tcl
place_changed_cells $block $cells

# Nets to route again
# A net is routed again when its pins changed, or when a cell on it moved or
# took a master whose pin has other shapes. Threshold swaps keep the shapes,
# and their nets keep their wires.
proc pin_shapes {master_name mterm_name} {
    set mterm [[[ord::get_db] findMaster $master_name] findMTerm $mterm_name]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set changed $name $net
        continue
    }
    # A repair that the resizer tries and undoes can leave a net with the
    # same pins and no wires. The top's shift round did so to a hold
    # buffer's input net, counted no change, and wrote it unrouted.
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set changed $name $net
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [dict get $cells [$inst getName]] master location orient
        set pin [[$iterm getMTerm] getName]
        set new_master [[$inst getMaster] getName]
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]
            || ($master ne $new_master && [pin_shapes $master $pin] ne [pin_shapes $new_master $pin])} {
            dict set changed $name $net
            break
        }
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco_$step.rpt

# Detailed route
# The router can stop on a pin that it finds without an access point, on a
# net that no edit touched (DRT-1231). A second detailed route in the same
# session then starts from the router's stale state: in run r8 the
# slice's setup round restarted twice and ended with 392 violations that 60
# more iterations left as they were, where the same round in new sessions
# ended with none. So the round ends there, and the nets of those pins, or of any violation left
# at the end, are written to a file. The next session of the same round
# (make runs up to six) takes their wires out from the start, and so does
# every later round that routes: in run r17 the slice's router stopped on
# the same scan enable pin in the setup, hold and shift rounds.
set blocked_record $reports/eco_blocked_$step.txt
set blocked {}
foreach record [glob -nocomplain $reports/eco_blocked_*.txt] {
    if {$record ne $blocked_record && [dict size $changed] == 0} {
        continue
    }
    set file [open $record]
    foreach name [split [string trim [read $file]] \n] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![dict exists $changed $name]} {
            dict set blocked $name $net
        }
    }
    close $file
}

proc block_nets {names} {
    global blocked_record
    set file [open $blocked_record a]
    puts $file [join [lsort -unique $names] \n]
    close $file
}

set routing_note "$input_violations, no net changed"
if {[dict size $changed] + [dict size $blocked] > 0} {
    dict for {name net} $blocked {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set file [open $reports/eco_nets_$step.txt w]
    puts $file [join [concat [dict keys $changed] [dict keys $blocked]] \n]
    close $file
    puts "ECO: [dict size $changed] nets changed, [dict size $blocked] more that stopped the router in earlier sessions"

    set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
    set_thread_count $threads
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/eco_drc_$step.rpt -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        set names {}
        foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 $slash-1]]
            if {$inst ne "NULL"} {
                lappend names [[[$inst findITerm [string range $pin $slash+1 end]] getNet] getName]
            }
        }
        if {[llength $names] > 0} {
            block_nets $names
        }
        error "detailed route stopped on [llength $names] pins without access point ($message)"
    }

    # Violations left
    set file [open $reports/eco_drc_$step.rpt]
    set names {}
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $file]] {
        foreach source [split [string trim $sources]] {
            if {[string match net:* $source] && [string range $source 4 end] ni {VDD VSS}} {
                lappend names [string range $source 4 end]
            }
        }
    }
    close $file
    set violations [routing_violations $reports/eco_drc_$step.rpt]
    if {$violations > 0} {
        block_nets $names
        error "detailed route ended with $violations violations on [llength [lsort -unique $names]] nets"
    }

    # Connectivity
    # The router checks every net at its end and stops on an open.
    check_antennas -report_file $reports/eco_antennas_$step.txt
    set rerouted [expr {[dict size $changed] + [dict size $blocked]}]
    set routing_note "[routing_violations $reports/eco_drc_$step.rpt] routing violations, $rerouted nets routed again"
} elseif {[file exists $reports/$input_report]} {
    file copy -force $reports/$input_report $reports/eco_drc_$step.rpt
}
# Timing on the new routes, read back from their SPEF
source $project/flow/scripts/eco_write.tcl
record after $routing_note

if {$step eq "setup"} {
    write_slack_record [dict get $slack_records hold]
}
