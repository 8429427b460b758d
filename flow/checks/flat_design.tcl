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
suppress_msg 1212
foreach library $libraries {
    read_liberty $library
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty [input_file LIBERTY_$macro $platform/lib/NLDM/$macro.lib]
}

# Netlists of every level
foreach level {tbc_slice tbc_extract tbc_top} {
    read_verilog [input_file NETLIST_$level $project/build/$level/6_final.v]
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
    set top_parasitics [input_file SPEF_tbc_top $project/build/tbc_top/6_final.spef]
    foreach {instance level} $partitions {
        dict set partition_parasitics $instance [input_file SPEF_$level $project/build/$level/6_final.spef]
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

# Shift mode
# Once SE is held at 1, OpenSTA keeps only the kit clock gate's conditional
# arc, which passes no rising edge, so the case analysis on the test
# controls would stop the clock at every gate. The flat shift session moves
# it from the two ports to the scan flops' own SE pins, which selects the
# scan path as before and leaves the gates' SE pins free, and the ports,
# static in shift, get no timing.
if {$mode eq "shift"} {
    set test_controls [get_ports {test_mode scan_en}]
    unset_case_analysis $test_controls
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    set_input_delay -clock clk 0 $test_controls
    set_false_path -from $test_controls
}

# Extra constraints, for a test of the checks
if {[info exists ::env(EXTRA_CONSTRAINTS)]} {
    source [input_file EXTRA_CONSTRAINTS ""]
}

set_propagated_clock [all_clocks]
