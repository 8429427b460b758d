# Standard-cell power of one workload window at the typical corner (OpenSTA)

set project $::env(PROJECT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set window $::env(WINDOW)
set from_ns $::env(FROM_NS)
set to_ns $::env(TO_NS)

proc fail {message} {
    puts "POWER FAIL $message"
    exit 1
}

# Activity of the window
# Verilator's SAIF takes DURATION and T0 from time 0, not from the start of
# the trace, and counts a rise at the start of every net that is 1 there. We
# set DURATION to the window and take away the toggles of a trace that stops
# 1 ps after it starts. OpenSTA accepts one top instance, so only the
# design's own subtree is kept.
set duration_ps [expr {round(($to_ns - $from_ns) * 1000.0)}]
set scope [split $::env(SCOPE) /]
set trace [open $::env(ACTIVITY)]
set start [open $::env(START_ACTIVITY)]
set activity $::env(ACTIVITY).window
set corrected [open $activity w]
set net_format " %s (T0 %*d) (T1 %d) (TZ %d) (TX %d) (TB %d) (TC %d))"
set start_format " %s (T0 %*d) (T1 %*d) (TZ %*d) (TX %*d) (TB %*d) (TC %d))"
set path {}
set nets 0
while {[gets $trace line] >= 0} {
    if {[gets $start reference] < 0} {
        fail "$::env(START_ACTIVITY) ends before $::env(ACTIVITY)"
    }
    set inside [expr {[lrange $path 0 [llength $scope]-1] eq $scope}]
    set word [string trim $line]
    if {[string match "(INSTANCE *" $word]} {
        lappend path [lindex $word 1]
        if {[lrange $path 0 [llength $scope]-1] eq $scope} {
            puts $corrected $line
        }
    } elseif {$word eq "(NET"} {
        lappend path NET
        if {$inside} {
            puts $corrected $line
        }
    } elseif {$word eq ")" && [llength $path] > 0} {
        if {$inside} {
            puts $corrected $line
        }
        set path [lrange $path 0 end-1]
    } elseif {[llength $path] == 0} {
        if {[string match "(DURATION *" $word]} {
            puts $corrected "(DURATION $duration_ps)"
        } else {
            puts $corrected $line
        }
    } elseif {$inside && [string first "(TC " $line] >= 0} {
        if {[scan $line $net_format name high z x both toggles] != 6} {
            fail "unread line in $::env(ACTIVITY): $line"
        }
        if {[scan $reference $start_format start_name start_toggles] != 2
            || $start_name ne $name} {
            fail "the two traces differ at $name"
        }
        set low [expr {$duration_ps - $high - $z - $x}]
        set toggles [expr {max(0, $toggles - $start_toggles)}]
        puts $corrected "$name (T0 $low) (T1 $high) (TZ $z) (TX $x) (TB $both) (TC $toggles))"
        incr nets
    }
}
close $trace
close $start
close $corrected
if {$nets == 0} {
    fail "no nets under $::env(SCOPE) in $::env(ACTIVITY)"
}

# Typical corner
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_{211120,220122,220123}.lib*]] {
        read_liberty $lib
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Whole netlist, partitions as hierarchical instances
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(EXTRACT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tbc_top
read_sdc $project/flow/constraints/tbc_top.func.sdc

# Parasitics of each level
if {$::env(PARASITICS) eq "none"} {
    puts "POWER note $window without parasitics"
} else {
    read_spef $::env(TOP_SPEF)
    foreach instance [get_cells -filter "ref_name == tbc_slice" *] {
        read_spef -path [get_full_name $instance] $::env(SLICE_SPEF)
    }
    foreach instance [get_cells -filter "ref_name == tbc_extract" *] {
        read_spef -path [get_full_name $instance] $::env(EXTRACT_SPEF)
    }
}

read_saif -scope [lindex $scope end] $activity
report_activity_annotation > $::env(ACTIVITY).annotation
report_power > $::env(ACTIVITY).power

# Pins annotated from the trace
set annotation [open $::env(ACTIVITY).annotation]
set pins 0
set traced 0
foreach {origin count} [read $annotation] {
    incr pins $count
    if {$origin eq "saif"} {
        set traced $count
    }
}
close $annotation
if {$pins == 0 || $traced < 0.95 * $pins} {
    fail "$window window: $traced of $pins pins annotated from the trace"
}
puts "POWER $window window: $traced of $pins pins annotated from the trace"

# Totals by group: design, sequential, combinational, clock, macro, pad
set groups [sta::design_power [sta::cmd_scene]]
set total_mw [expr {[lindex $groups 3] * 1e3}]
set macro_mw [expr {[lindex $groups 19] * 1e3}]
set pad_mw [expr {[lindex $groups 23] * 1e3}]
set cells_mw [expr {$total_mw - $macro_mw - $pad_mw}]
puts [format "POWER %s total_mw %.4f macro_mw %.4f cells_mw %.4f" $window $total_mw $macro_mw $cells_mw]

if {$::env(BREAKDOWN)} {
    source $project/flow/scripts/power_breakdown.tcl
}
