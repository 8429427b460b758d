# Timing of the final layout with the project's SDC, or of the hand-off views with a hand-off SDC

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
source $::env(PROJECT_DIR)/flow/checks/clock_edges.tcl

if {[info exists ::env(SDC)]} {
    # Hand-off views
    # Only what the hand-off folder holds and the kit's own Liberty, read
    # by OpenSTA as chip integration would read them. The Liberty that the
    # SDC's header names comes from the hand-off folder, in place of the
    # kit's file of the same name, and must match its checksum.
    set level $::env(LEVEL)
    set corner $::env(CORNER)
    set handoff $::env(HANDOFF_DIR)
    set platform $::env(FLOW_HOME)/platforms/asap7

    set named {}
    set file [open $::env(SDC)]
    foreach line [split [read $file] \n] {
        if {![regexp {^#   (liberty|partition) +(\S+) \(sha256 (\w+)\)$} $line -> kind path checksum]} continue
        set view $handoff/[expr {$kind eq "liberty" ? $path : [file tail $path]}]
        if {![file isfile $view]} {
            error "$view, named in the SDC, is not in the hand-off"
        }
        if {[string range [lindex [exec sha256sum $view] 0] 0 15] ne $checksum} {
            error "$view differs from the checksum in the SDC"
        }
        dict set named [file tail $view] $view
    }
    close $file

    # Standard cells first, so that the session's units are ps and fF
    suppress_msg 1212
    set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_{211120,220122,220123}.lib*]]
    if {[llength $libraries] == 0} {
        error "no Liberty of corner $corner in the kit"
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
        lappend libraries $platform/lib/NLDM/$macro.lib
    }
    foreach library $libraries {
        set name [file tail $library]
        if {[dict exists $named $name]} {
            set library [dict get $named $name]
            dict unset named $name
        }
        puts "liberty $library"
        read_liberty $library
    }
    dict for {name library} $named {
        puts "liberty $library"
        read_liberty $library
    }

    read_verilog $handoff/$level.v
    link_design $level
    read_spef $handoff/$level.spef
    read_sdc $::env(SDC)
} else {
    source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
    read_db $build/6_final.odb
    read_spef $build/6_final.spef
    set ::clock_tree_built 1
    read_sdc $project/flow/constraints/$level.$mode.sdc
    set_propagated_clock [all_clocks]
}

# Figures
proc violators {side} {
    return [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
}
proc slack {value} {
    if {abs($value) > 1e20} {
        return none
    }
    return [format %.4f $value]
}
set figures [open $::env(FIGURES) w]
foreach side {max min} name {setup hold} {
    puts $figures "${name}_wns [slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"
    puts $figures "${name}_tns [slack [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]"
    puts $figures "${name}_failing [violators $side]"
}

# Worst slack through every port
# The netlist has no supply ports, which the database has.
foreach port [get_ports *] {
    if {[get_property $port direction] in {power ground}} continue
    set name [get_full_name $port]
    puts $figures "$name setup [slack [get_property $port slack_max]] hold [slack [get_property $port slack_min]]"
}

# Clock pins behind the clock gates
# Found through the netlist, past buffers, inverters and further gates,
# since the timing graph stops at a gate whose arc is dropped.
set gates [get_cells -quiet -hierarchical -filter "is_clock_gate == 1" *]
set gated {}
set pending [get_pins -quiet -of_objects $gates -filter "direction == output"]
while {[llength $pending]} {
    set driver [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $gated $name]} continue
        dict set gated $name 1
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
            lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
    }
}

# Clock pins of every register and memory
# The register files have a second clock pin (wclk) that all_registers
# leaves out, so every memory's clock pins are taken from its Liberty.
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach memory [get_cells -quiet -hierarchical -filter "ref_name =~ fake*" *] {
    foreach library_pin [get_lib_pins [get_property $memory ref_name]/*] {
        if {[get_property $library_pin is_clock]} {
            set name [get_full_name $memory]/[get_name $library_pin]
            dict set sinks $name [get_pins $name]
        }
    }
}

# Each sink's own clock edges
# A register or memory behind a gate that passes falls only has no arrival
# of the edge that it samples on, and check_setup does not list it.
set problems {}
set gated_sinks 0
set edgeless 0
dict for {name pin} $sinks {
    if {[dict exists $gated $name]} {
        incr gated_sinks
    }
    foreach edge [active_edges $pin] {
        if {[get_property $pin arrival_max_$edge] < -1e20} {
            lappend problems "$name no $edge arrival"
            incr edgeless
            break
        }
    }
}

# Setup and hold checks of every register
# A register counts as checked when any of its data pins has the check,
# since SE is a constant in shift mode and some memory pins are tied off.
set checked {}
foreach pin [all_registers -data_pins] {
    set register [get_full_name [get_cells -of_objects $pin]]
    foreach side {max min} {
        if {abs([get_property $pin slack_$side]) < 1e20} {
            dict set checked $register $side 1
        }
    }
}
set registers [all_registers]
set unchecked {max 0 min 0}
foreach register $registers {
    set register [get_full_name $register]
    foreach side {max min} check {setup hold} {
        if {![dict exists $checked $register $side]} {
            lappend problems "$register no $check check"
            dict incr unchecked $side
        }
    }
}

puts $figures "clock_gates [llength $gates]"
puts $figures "clock_sinks [dict size $sinks]"
puts $figures "gated_sinks $gated_sinks"
puts $figures "edgeless_sinks $edgeless"
puts $figures "registers [llength $registers]"
puts $figures "setup_unchecked [dict get $unchecked max]"
puts $figures "hold_unchecked [dict get $unchecked min]"
close $figures

set file [open [file rootname $::env(FIGURES)].registers.txt w]
puts $file [join $problems \n]
close $file
