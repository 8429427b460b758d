# Flat session of tbc_top and its partitions, at one corner in one mode

set project [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : [file normalize [file dirname [info script]]/../..]}]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set session "$check ${mode}_[string tolower $corner]"
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$project/build/flat"}]/${mode}_[string tolower $corner]
file mkdir $reports

set failures 0
set summary [open $reports/${check}_summary.txt w]
proc result {ok message} {
    global failures summary
    set line [format "%-6s%s" [expr {$ok ? "pass" : "FAIL"}] $message]
    puts $line
    puts $summary $line
    incr failures [expr {!$ok}]
}

# A file that can't be found ends the session, since nothing after it
# would mean anything.
proc input_file {variable default} {
    set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
    if {![file isfile $path]} {
        puts "FAIL  $::session: missing $path ($variable)"
        exit 1
    }
    return $path
}

if {$corner ni {SS TT FF}} {
    puts "FAIL  $session: unknown corner $corner"
    exit 1
}

# Standard cells of this corner, then the memories' only view
set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_{211120,220122,220123}.lib*]]
if {[llength $libraries] == 0} {
    puts "FAIL  $session: no Liberty of corner $corner under $platform/lib/NLDM"
    exit 1
}

# Clock gates
# The kit's gates would leave every register behind them untimed in shift
# mode (flow/scripts/gate_arcs.tcl), so the session reads copies of the
# sequential libraries with their plain clock arc open, and the shift
# constraints can hold the test controls at 1 as written, which makes every
# gate's SE pin a constant and no endpoint. Case analysis on the scan
# registers alone left the gates' SE pins unconstrained.
source $project/flow/scripts/gate_arcs.tcl
source $project/flow/checks/clock_edges.tcl
suppress_msg 1212
foreach library $libraries {
    if {[string match *_SEQ_* [file tail $library]]
        && [catch {liberty_with_open_gates $library $reports/liberty} library]} {
        puts "FAIL  $session: $library"
        exit 1
    }
    read_liberty $library
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty [input_file LIBERTY_$macro $platform/lib/NLDM/$macro.lib]
}

# Netlists of every level
set build [file normalize [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "$project/build"}]]
foreach level {tbc_slice tbc_extract tbc_top} {
    read_verilog [input_file NETLIST_$level $build/$level/6_final.v]
}
link_design tbc_top

set partitions {}
foreach level {tbc_slice tbc_extract} {
    foreach instance [get_cells -quiet -filter "ref_name == $level" *] {
        lappend partitions [get_full_name $instance] $level
    }
}
puts "partitions: $partitions"
if {[llength $partitions] != 10} {
    puts "FAIL  $session: expected four tbc_slice and one tbc_extract in tbc_top, found [expr {[llength $partitions] / 2}]"
    exit 1
}

# Parasitics
# The top's own nets come from its SPEF, and each partition's nets from
# that level's SPEF under the instance.
set parasitics [expr {!([info exists ::env(SKIP_SPEF)] && $::env(SKIP_SPEF))}]
if {$parasitics} {
    set top_parasitics [input_file SPEF_tbc_top $build/tbc_top/6_final.spef]
    foreach {instance level} $partitions {
        dict set partition_parasitics $instance [input_file SPEF_$level $build/$level/6_final.spef]
    }
    sta::redirect_string_begin
    read_spef $top_parasitics
    dict for {instance file} $partition_parasitics {
        read_spef -path $instance $file
    }
    set warnings [regexp -all -inline {Warning[^\n]*} [sta::redirect_string_end]]
    result [expr {[llength $warnings] == 0}] [string trim "parasitics that match no net or pin: [llength $warnings] [lindex $warnings 0]"]
} else {
    result 0 "parasitics not read (SKIP_SPEF), so every wire counts as zero"
}

# Constraints of the mode
# The port budgets count from the mean arrival of the built tree.
set clock_tree_built 1
set constraints [input_file SDC_tbc_top $project/flow/constraints/tbc_top.$mode.sdc]
sta::redirect_string_begin
set error [catch {read_sdc $constraints} message]
set messages [sta::redirect_string_end]
if {$error} {
    puts "FAIL  $session: the constraints stop with: $message"
    exit 1
}
if {[regexp {Warning[^\n]*} $messages warning]} {
    puts "FAIL  $session: the constraints do not read cleanly: $warning"
    exit 1
}

# Memory derates
# The top's constraints leave the memories' extra margin to the
# partitions' abstracts. The flat session has no abstracts, so we take
# those lines from the partitions' own constraints of the mode.
foreach level {tbc_slice tbc_extract} {
    set file [open [input_file SDC_$level $project/flow/constraints/$level.$mode.sdc]]
    set lines [regexp -all -inline -line {^(?:set memories |set_timing_derate .*\$memories).*$} [read $file]]
    close $file
    if {[llength $lines] < 3} {
        puts "FAIL  $session: no memory derates found in the $level constraints"
        exit 1
    }
    foreach line $lines {
        puts "memory derate of $level: $line"
        eval $line
    }
}

# Test controls in functional mode
# The flow's constraints leave scan_en and test_mode free, so that the
# repair also sees the shift paths. In operation both are 0, as in the
# sign-off's functional mode, and shift mode times the chains.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Extra constraints, for a test of the checks
if {[info exists ::env(EXTRA_CONSTRAINTS)]} {
    source [input_file EXTRA_CONSTRAINTS ""]
}

set_propagated_clock [all_clocks]

# Clock pins of every register and memory
# The register files have a second clock pin (wclk) that all_registers
# leaves out, so every memory's clock pins are taken from its Liberty.
proc clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        dict set sinks [get_full_name $pin] [list $pin register]
    }
    foreach memory [get_cells -hierarchical -filter "ref_name =~ fake*"] {
        foreach library_pin [get_lib_pins [get_property $memory ref_name]/*] {
            if {[get_property $library_pin is_clock]} {
                set name [get_full_name $memory]/[get_name $library_pin]
                dict set sinks $name [list [sta::find_pin $name] memory]
            }
        }
    }
    return $sinks
}

