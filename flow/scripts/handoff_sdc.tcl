# Hand-off constraints of one level, mode and corner

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

# Final layout, timed as in the final stage
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
set constraints $project/flow/constraints/$level.$mode.sdc
read_sdc $constraints
set_propagated_clock [all_clocks]

# Early and late arrival of a clock's rising edge at a pin, in ps
proc rise_arrival {clock pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set found [dict filter [::clock_arrival::edges $vertex rise $side] key [list $clock * rise]]
        if {[dict size $found] != 1} {
            error "[sta::get_full_name $pin]: expected one $side arrival of $clock, found [dict size $found]"
        }
        lappend times [sta::time_sta_ui [lindex [dict values $found] 0]]
    }
    return $times
}

proc relative {path} {
    global project
    set root $project/
    return [expr {[string first $root $path] == 0 ? [string range $path [string length $root] end] : $path}]
}

# A paragraph as comment lines of at most 78 characters
proc comment {paragraph} {
    set lines {}
    set line "#"
    foreach word [split $paragraph " "] {
        if {[string length "$line $word"] > 78 && $line ne "#"} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    lappend lines $line
    return $lines
}

proc checksum {path} {
    return [string range [lindex [exec sha256sum $path] 0] 0 15]
}

# Reference pins
# A delay with -reference_pin starts at the pin's late clock arrival for
# -max and its early one for -min. A plain -clock delay on a propagated
# clock starts at the clock's source, and on a generated clock OpenSTA adds
# the clock's own source latency, so only the rest is folded in. The
# arrivals are read with the sign-off tool's file, which the project's
# constraints have sourced.
set file [open $constraints]
set lines [split [string trimright [read $file] \n] \n]
close $file
set budgets {}
foreach line $lines {
    if {![regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} continue
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
        error "at_mean_arrival $clock gives no reference pin: is the clock tree built?"
    }
    set reference [lindex $words end]
    set budget [dict create clock $clock reference [sta::get_full_name $reference] source "" source_early 0.0 source_late 0.0]
    lassign [rise_arrival $clock $reference] early late
    dict set budget early $early
    dict set budget late $late
    if {[[sta::find_clock $clock] is_generated]} {
        set sources [get_property [get_clocks $clock] sources]
        if {[llength $sources] != 1} {
            error "$clock has [llength $sources] source pins, expected one"
        }
        lassign [rise_arrival $clock [lindex $sources 0]] source_early source_late
        dict set budget source [sta::get_full_name [lindex $sources 0]]
        dict set budget source_early $source_early
        dict set budget source_late $source_late
    }
    dict set budgets $variable $budget
}
if {![dict size $budgets]} {
    error "$constraints has no port budget at the mean clock arrival"
}

# Header
set corner_name [dict get {SS slow TT typical FF fast} $corner]
set mode_name [dict get {func functional shift "scan shift"} $mode]
set output_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$project/build/handoff"}]
file mkdir $output_dir
set output $output_dir/$level.$mode.[string tolower $corner].sdc
set text {}
lappend text "# $level, $mode_name mode, $corner_name corner ($corner) (ps, fF)"
lappend text "#"
lappend text "# Hand-off constraints, written by flow/scripts/handoff_sdc.tcl from the"
lappend text "# project's constraints with the port budgets resolved for the final layout"
lappend text "# at one corner. There is one file for each level, mode and corner, named"
lappend text "# LEVEL.MODE.CORNER.sdc (modes func and shift, corners ss, tt and ff)."
lappend text "#"
lappend text "#   level        $level"
lappend text "#   mode         $mode"
lappend text "#   corner       $corner"
lappend text "#   constraints  [relative $constraints] (sha256 [checksum $constraints])"
lappend text "#   database     [relative $build/6_final.odb] (sha256 [checksum $build/6_final.odb])"
lappend text "#   parasitics   [relative $build/6_final.spef] (sha256 [checksum $build/6_final.spef])"
if {[info exists partitions]} {
    set view [dict get {SS slow TT typ FF fast} $corner]
    foreach partition $partitions {
        set library $project/build/$partition/${partition}_$view.lib
        lappend text "#   partition    [relative $library] (sha256 [checksum $library])"
    }
}

# Shift views
# The hand-off's own sequential libraries, written by make handoff before
# the constraints, with their names relative to the hand-off folder
if {$mode eq "shift"} {
    set views [lsort [glob -nocomplain $output_dir/shift_liberty/asap7sc7p5t_SEQ_*_${corner}_nldm_*.lib]]
    if {[llength $views] != 3} {
        error "expected three sequential libraries of corner $corner in $output_dir/shift_liberty, found [llength $views]"
    }
    foreach view $views {
        lappend text "#   liberty      shift_liberty/[file tail $view] (sha256 [checksum $view])"
    }
    lappend text "#"
    lappend text {*}[comment "Shift mode needs the sequential libraries named liberty above, read in place of the kit's files of the same name. They are the kit's views with the condition taken off the clock gates' falling arc from CLK to GCLK. With SE held at 1 below, OpenSTA meets that condition and drops the gates' plain arc, the only one that passes a rising edge, so with the kit's own files no register or memory behind a clock gate is timed."]
}

# Body
# The project's text below its title line, without the sign-off tool's
# file, with the clocks propagated after their uncertainty and each
# budget's delay resolved
if {![string match "# $level, *" [lindex $lines 0]]} {
    error "$constraints does not start with its title line"
}
set body [join [lrange $lines 1 end] \n]
regsub {\nsource /opt/signoff/sdc.tcl\n\n?} $body \n body
set last_uncertainty [lindex [lsearch -all -regexp [split $body \n] {^set_clock_uncertainty }] end]
if {$last_uncertainty eq ""} {
    error "$constraints sets no clock uncertainty, after which the clocks are propagated"
}
set line_number 0
foreach line [split $body \n] {
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
        set budget [dict get $budgets $variable]
        set paragraph [format "Budgets on %s count from register clock pin %s, which %s reaches %.3f ps early and %.3f ps late at %s." \
            $clock [dict get $budget reference] $clock [dict get $budget early] [dict get $budget late] $corner]
        if {[dict get $budget source] ne ""} {
            append paragraph [format " OpenSTA adds the clock's own source latency up to %s (%.3f ps early, %.3f ps late) itself, so each delay on %s below has only the rest of the arrival folded in." \
                [dict get $budget source] [dict get $budget source_early] [dict get $budget source_late] $clock]
        } else {
            append paragraph " Each delay on $clock below has that arrival folded in."
        }
        append paragraph " An input delay adds it to the budget and an output delay subtracts it, the early arrival for -min and the late one for -max."
        if {[lindex $text end] ne ""} {
            lappend text ""
        }
        lappend text {*}[comment $paragraph]
    } elseif {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(min|max) (-?[0-9.]+) (.+)$} $line -> command variable side delay rest]} {
        if {![dict exists $budgets $variable]} {
            error "no clock for \$$variable in: $line"
        }
        set budget [dict get $budgets $variable]
        set arrival [expr {$side eq "max" ? [dict get $budget late] - [dict get $budget source_late] \
            : [dict get $budget early] - [dict get $budget source_early]}]
        set resolved [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        lappend text [format "%s -clock %s -%s %.3f %s" $command [dict get $budget clock] $side $resolved $rest]
    } else {
        dict for {variable budget} $budgets {
            if {[regexp "\\\$$variable\\M" $line]} {
                error "can't resolve \$$variable in: $line"
            }
        }
        lappend text $line
    }
    if {$line_number == $last_uncertainty} {
        lappend text "# The clock tree is built, so every clock is propagated."
        lappend text "set_propagated_clock \[all_clocks\]"
    }
    incr line_number
}

set body [join $text \n]
if {[regexp -line {^[^#]*(at_mean_arrival|mean_clock_arrival|reference_pin|/opt/signoff).*$} $body unresolved]} {
    error "left unresolved: $unresolved"
}
set file [open $output w]
puts $file $body
close $file
puts "wrote $output"
