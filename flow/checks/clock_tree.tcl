# Clock insertion delay and skew over every register and memory of all levels

# Targets of the specification (ps)
set insertion_targets {clk 600 clk_axi 710}
set skew_target 100

set check clock_tree
source [file join [file dirname [info script]] flat_design.tcl]

# Arrival at each sink
# Every sink of this design takes the rising edge. We use the midway
# between the early and the late arrival, which removes the derates and
# leaves the delay of the tree itself. A sink that the clock reaches on its
# falling edge only counts as unclocked.
set unclocked {}
set arrivals {}
foreach {name sink} [clock_sinks] {
    lassign $sink pin kind
    set clocks [get_property $pin clocks]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[llength $clocks] == 0 || $late < -1e20} {
        lappend unclocked $name
        continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    set part [lindex [split $name /] 0]
    if {![dict exists $partitions $part]} {
        set part tbc_top
    }
    foreach clock $clocks {
        dict lappend arrivals [get_name $clock] [list $arrival $early $late $part $kind $name]
    }
}
result [expr {[llength $unclocked] == 0}] [string trim "sinks reached by no clock: [llength $unclocked] [join [lrange $unclocked 0 4]]"]

proc statistics {records} {
    set values [lmap record $records {lindex $record 0}]
    set total [tcl::mathop::+ {*}$values]
    return [list [llength $values] [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}]]
}

# Figures by clock, level and instance
set report [open $reports/clock_tree.txt w]
set pins [open $reports/clock_pins.txt w]
puts $pins [format "%-8s %9s %9s %9s  %s" clock "mid (ps)" "early" "late" pin]
set heading [format "%-8s %-10s %-9s %6s %9s %9s %9s %9s" clock part sinks count "max (ps)" "min (ps)" "mean (ps)" "skew (ps)"]
puts $heading
puts $report $heading
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {![dict exists $arrivals $clock]} {
        result 0 "$clock reaches no register or memory"
        continue
    }
    set records [lsort -real -index 0 [dict get $arrivals $clock]]
    foreach record $records {
        lassign $record arrival early late part kind name
        puts $pins [format "%-8s %9.1f %9.1f %9.1f  %s" $clock $arrival $early $late $name]
    }

    set groups {}
    foreach record $records {
        dict lappend groups [list [lindex $record 3] [lindex $record 4]] $record
    }
    foreach key [lsort [dict keys $groups]] {
        lassign [statistics [dict get $groups $key]] count latest earliest mean
        set line [format "%-8s %-10s %-9s %6d %9.1f %9.1f %9.1f %9.1f" $clock {*}$key $count $latest $earliest $mean [expr {$latest - $earliest}]]
        puts $line
        puts $report $line
    }
    lassign [statistics $records] count latest earliest mean
    set skew [expr {$latest - $earliest}]
    set line [format "%-8s %-10s %-9s %6d %9.1f %9.1f %9.1f %9.1f" $clock all all $count $latest $earliest $mean $skew]
    puts $line
    puts $report $line

    # Worst pins
    foreach {label chosen} [list latest [lreverse [lrange $records end-9 end]] earliest [lrange $records 0 9]] {
        set lines [list "$clock, $label sinks:"]
        foreach record $chosen {
            lappend lines [format "  %9.1f  %s" [lindex $record 0] [lindex $record 5]]
        }
        puts [join $lines \n]
        puts $report [join $lines \n]
    }

    if {![dict exists $insertion_targets $clock]} {
        result 0 "$clock has no insertion target"
        continue
    }
    set target [dict get $insertion_targets $clock]
    result [expr {$latest <= $target}] [format "%s insertion %.1f ps (mean %.1f ps), target at most %.0f ps" $clock $latest $mean $target]
    result [expr {$skew <= $skew_target}] [format "%s skew %.1f ps over %d sinks, target at most %.0f ps" $clock $skew $count $skew_target]
}
close $pins
close $report

close $summary
if {$failures > 0} {
    puts "FAIL  $session: $failures targets missed"
    exit 1
}
puts "PASS  $session: insertion and skew targets met"
