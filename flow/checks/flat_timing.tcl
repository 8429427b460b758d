# Flat timing of tbc_top through both partitions

set check flat_timing
source [file join [file dirname [info script]] flat_design.tcl]

# Number of loads of a driver pin
proc load_count {pin} {
    set count 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr count
            }
        }
        $edges finish
    }
    return $count
}

# Parasitic annotation
# A driver without loads (an unused input bit, a spare tie cell) has no
# wire to extract, so only loaded drivers must be annotated.
if {$parasitics} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} $annotation -> count names partial partial_names]} {
        result 0 "parasitic annotation report not understood: [string range $annotation 0 200]"
    } else {
        set unannotated {}
        set unloaded 0
        foreach name [split [string trim $names] \n] {
            set name [string trim $name]
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} {
                set pin [sta::get_port_pin [get_ports $name]]
            }
            if {[load_count $pin] == 0} {
                incr unloaded
            } else {
                lappend unannotated $name
            }
        }
        set file [open $reports/unannotated.txt w]
        puts $file [join $unannotated \n]
        puts $file [string trim $partial_names]
        close $file
        result [expr {[llength $unannotated] == 0}] \
            "loaded drivers without parasitics: [string trim "[llength $unannotated] [join [lrange $unannotated 0 4]]"] ($unloaded unloaded ones left out)"
        result [expr {$partial == 0}] "drivers with partial parasitics: $partial"
    }
}

# Constraint coverage
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.txt
set file [open $reports/unconstrained.txt]
set endpoints [lmap line [lsearch -all -inline -regexp [split [read $file] \n] {^\s+\S}] {string trim $line}]
close $file
result [expr {[llength $endpoints] == 0}] [string trim "unconstrained endpoints: [llength $endpoints] [join [lrange $endpoints 0 4]]"]

# check_setup counts a register as constrained once either edge of its
# clock reaches it, so one behind a gate that passes falls only goes
# unreported. Each sink's own edge is checked here.
set sinks [clock_sinks]
set edgeless {}
dict for {name sink} $sinks {
    set pin [lindex $sink 0]
    foreach edge [active_edges $pin] {
        if {[get_property $pin arrival_max_$edge] < -1e20} {
            lappend edgeless "$name ($edge)"
            break
        }
    }
}
set file [open $reports/edgeless.txt w]
puts $file [join $edgeless \n]
close $file
result [expr {[llength $edgeless] == 0}] [string trim "registers and memories without their clock edge: [llength $edgeless] of [dict size $sinks] [join [lrange $edgeless 0 4]]"]

check_setup -verbose > $reports/check_setup.txt
set file [open $reports/check_setup.txt]
set problems [string trim [read $file]]
close $file
result [expr {$problems eq ""}] "constraint problems (check_setup): [expr {$problems eq "" ? "none" : [lindex [split $problems \n] 0]}]"

# Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
result [expr {$setup_wns >= 0}] [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
result [expr {$hold_wns >= 0}] [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]

# Worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $reports/hold.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 > $reports/setup_endpoints.txt
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 > $reports/hold_endpoints.txt

# Slack through each port group of the partitions
# A group is the prefix of the port name up to its first underscore, with
# the slice number on the extractor's side (rq0_, st1_). The reset, scan
# and test ports keep their own names.
proc group_slack {pins side} {
    set slack ""
    foreach path_end [find_timing_paths -path_delay $side -through $pins] {
        set value [get_property $path_end slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
}

set table [open $reports/ports.txt w]
set heading [format "%-10s %-10s %-9s %10s %10s" instance group direction "setup (ps)" "hold (ps)"]
puts $heading
puts $table $heading
foreach {instance level} $partitions {
    set groups {}
    foreach pin [get_pins $instance/*] {
        set name [get_name $pin]
        if {$name eq "clk"} continue
        if {![regexp {^(rst_n|scan_in|scan_out|scan_en|test_mode|[a-z]+\d?_)} $name -> group]} {
            set group $name
        }
        dict lappend groups [list $group [get_property $pin direction]] $pin
    }
    foreach key [lsort [dict keys $groups]] {
        lassign $key group direction
        set pins [dict get $groups $key]
        set line [format "%-10s %-10s %-9s %10s %10s" $instance $group $direction \
            [group_slack $pins max] [group_slack $pins min]]
        puts $line
        puts $table $line
    }
}
close $table

close $summary
if {$failures > 0} {
    puts "FAIL  $session: $failures checks failed"
    exit 1
}
puts "PASS  $session: flat timing met with parasitics"
