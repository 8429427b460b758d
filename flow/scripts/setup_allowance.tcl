# Setup allowance at SS for sessions that see FF alone
#
# A session at FF can't see setup at SS. Each register with less than
# 150 ps of setup slack at SS, in a record written at SS on the database
# that the FF session starts from, gets extra setup uncertainty at its
# clock pin, so that the session adds at most (SS slack - 10 ps) / 2.5 of
# FF delay on its paths. A hold buffer took 35 to 41 ps at SS and 15 to
# 19 ps at FF, so FF delay counts two and a half times.
#
# Uncertainty set on a pin replaces the clock's at that pin for both
# checks: with only -setup given, the pin's hold check loses the clock's
# 10 ps (a slice register's hold slack read 15.2 ps for 5.2 ps). The
# clock's hold uncertainty is therefore set on the pin too.

set allowance_margin 10
set allowance_bound 150

# Setup slack at SS of each endpoint under 150 ps. Only endpoints at a
# register or memory clock pin are kept: uncertainty at a clock gate's pin
# would reach every register behind the gate.
proc write_slack_record {name} {
    global allowance_bound
    set file [open $name w]
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $allowance_bound] {
        set clock_pin [get_property $path endpoint_clock_pin]
        if {[$path is_output_delay] || $clock_pin eq "" || ![get_property $clock_pin is_register_clock]} {
            continue
        }
        puts $file [list [get_full_name [get_property $path endpoint]] [list [get_full_name $clock_pin] [get_property $path slack]]]
    }
    close $file
}

proc setup_slacks {pins} {
    set slacks {}
    foreach path [find_timing_paths -path_delay max -to $pins -group_path_count [llength $pins] -endpoint_path_count 1] {
        dict set slacks [get_full_name [get_property $path endpoint]] [list [get_full_name [get_property $path endpoint_clock_pin]] [get_property $path slack]]
    }
    return $slacks
}

# The hold uncertainty of the session's constraints: one value for every
# clock, or the session stops
proc clock_hold_uncertainty {} {
    global project level mode
    set file [open $project/flow/constraints/$level.$mode.sdc]
    set matches [regexp -all -inline -line {^set_clock_uncertainty -hold (\S+)} [read $file]]
    close $file
    set values [lsort -unique -real [lmap {line value} $matches {set value}]]
    if {[llength $values] != 1} {
        error "the $mode constraints of $level give [llength $values] hold uncertainties, not one"
    }
    return [lindex $values 0]
}

# Sets the allowance from the record, and returns the clock pins that got it
proc apply_setup_allowance {record} {
    global allowance_margin
    if {![file exists $record]} {
        error "no record of setup slack at SS ($record)"
    }
    set file [open $record]
    set slow [read $file]
    close $file
    if {[dict size $slow] == 0} {
        return {}
    }
    set endpoints [get_pins [dict keys $slow]]
    set clock_pins [get_pins [lsort -unique [lmap {pin value} $slow {lindex $value 0}]]]
    set hold [clock_hold_uncertainty]
    set fast [setup_slacks $endpoints]
    set_clock_uncertainty -setup 0 $clock_pins
    set_clock_uncertainty -hold $hold $clock_pins
    set uncertainty {}
    dict for {pin value} [setup_slacks $endpoints] {
        lassign $value clock_pin slack_without
        set allowed [expr {([lindex [dict get $slow $pin] 1] - $allowance_margin) / 2.5}]
        set needed [expr {$slack_without - min($allowed, [lindex [dict get $fast $pin] 1])}]
        if {![dict exists $uncertainty $clock_pin] || $needed > [dict get $uncertainty $clock_pin]} {
            dict set uncertainty $clock_pin $needed
        }
    }
    dict for {clock_pin value} $uncertainty {
        set_clock_uncertainty -setup $value [get_pins $clock_pin]
    }
    puts "Setup allowance: extra setup uncertainty at [dict size $uncertainty] clock pins, from [dict size $slow] endpoints under $::allowance_bound ps at SS"
    return $clock_pins
}

# Takes the pins' own uncertainty away, so that the clock's applies again
proc release_setup_allowance {clock_pins} {
    if {[llength $clock_pins] > 0} {
        unset_clock_uncertainty -setup -hold $clock_pins
    }
}
