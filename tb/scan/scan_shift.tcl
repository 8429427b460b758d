# Scan shift check of one level on its netlist

set project $::env(PROJECT_DIR)
set level $::env(LEVEL)
set kit $::env(FLOW_HOME)/platforms/asap7
source $project/flow/$level/settings.tcl

# The specification's limit
set target_chain_length 250

set faults {}
proc fail {message} {
    global faults
    lappend faults "FAIL  $message"
}

# Names as written in the netlist
proc plain {name} {
    return [string map {\\\[ \[ \\\] \]} $name]
}

# Netlists
# NETLIST names each level's netlist, with % for the level. A top run
# links its partitions' netlists under it.
set pattern [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/%/6_final.v"}]
set edit [expr {[info exists ::env(EDIT)] ? [file join $project $::env(EDIT)] : ""}]
set work $project/build/scan/$level
if {$edit ne ""} {
    set work $project/build/scan/$level-[file rootname [file tail $edit]]
}
file delete -force $work
file mkdir $work $work/netlists $work/cells

set levels $level
if {[info exists partitions]} {
    lappend levels {*}$partitions
}
set netlists {}
foreach name $levels {
    set netlist [file join $project [string map [list % $name] $pattern]]
    if {![file readable $netlist]} {
        puts "FAIL  $level scan shift: no netlist $netlist"
        exit 1
    }
    lappend netlists $netlist
}

# A bad input is a sed script, applied to copies of the netlists
if {$edit ne ""} {
    set edited {}
    set changed 0
    foreach name $levels netlist $netlists {
        set copy $work/netlists/$name.v
        exec sed -f $edit $netlist > $copy
        if {[catch {exec cmp -s $netlist $copy}]} {
            incr changed
        }
        lappend edited $copy
    }
    if {$changed == 0} {
        puts "FAIL  $level scan shift: the edit $edit changes no netlist"
        exit 1
    }
    set netlists $edited
}

# Cells and memories, typical corner
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $kit/lef/$macro.lef
}
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_{211120,220122,220123}.lib*]] {
        read_liberty $lib
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $kit/lib/NLDM/$macro.lib
}

if {[catch {
    foreach netlist $netlists {
        read_verilog $netlist
    }
    link_design $level
    source $project/flow/constraints/$level.func.sdc
} message]} {
    puts "FAIL  $level scan shift: the netlist does not link with the constraints: $message"
    exit 1
}
set block [ord::get_db_block]

# Clock domain of every register
# The master clock also reaches the registers behind the divider's gate, so
# a register that a generated clock reaches belongs to that clock alone.
set clocks_of {}
foreach clock [all_clocks] {
    foreach cell [all_registers -edge_triggered -clock $clock -cells] {
        dict lappend clocks_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
}
set generated {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        lappend generated [get_name $clock]
    }
}
proc domain {inst} {
    global clocks_of generated
    set name [$inst getName]
    if {![dict exists $clocks_of $name]} {
        return none
    }
    set clocks [lsort -unique [dict get $clocks_of $name]]
    set own {}
    foreach clock $clocks {
        if {$clock in $generated} {
            lappend own $clock
        }
    }
    if {$own eq ""} {
        set own $clocks
    }
    return [join $own +]
}

# Cell kinds, from the Liberty view and the scan pins
set kinds {}
proc kind {master} {
    global kinds
    set name [$master getName]
    if {[dict exists $kinds $name]} {
        return [dict get $kinds $name]
    }
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set kind other
    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
        set kind flop
    } elseif {[regexp {^D[LH]Lx} $name]} {
        set kind latch
    } elseif {$cell ne "" && [get_property $cell is_buffer]} {
        set kind buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
        set kind inverter
    }
    dict set kinds $name $kind
    return $kind
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Next stages on a scan path: the scan inputs and scan outputs that a net
# reaches through buffers, inverters and lockup latches. Each comes with the
# inverters and latches on its way.
proc next_stages {net} {
    set found {}
    set queue [list [list $net 0 0]]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net inverters latches
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
                lappend found [list port $index $inverters $latches]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set output [output_of $inst]
            if {$output eq "NULL"} continue
            switch [kind [$inst getMaster]] {
                flop {
                    if {$pin eq "SI"} {
                        lappend found [list flop $inst $inverters $latches]
                    }
                }
                buffer {
                    lappend queue [list [$output getNet] $inverters $latches]
                }
                inverter {
                    lappend queue [list [$output getNet] [expr {$inverters + 1}] $latches]
                }
                latch {
                    if {$pin eq "D"} {
                        lappend queue [list [$output getNet] $inverters [expr {$latches + 1}]]
                    }
                }
            }
        }
    }
    return $found
}

# Scan input, lockup latch and scan enable cones
# The functional constraints drop the setup check from the scan inputs and
# the lockup latches, because each reaches only scan data inputs (SI),
# which a flop takes only while its SE is high, and every SE is scan_en.
proc cone_loads {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set kind [kind [$inst getMaster]]
            if {$kind in {buffer inverter} || ($kind eq "latch" && $pin eq "D")} {
                lappend queue [[output_of $inst] getNet]
            } else {
                lappend found [list $kind $pin [plain [$inst getName]]]
            }
        }
    }
    return $found
}

foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} continue
    foreach load [cone_loads [$bterm getNet]] {
        lassign $load kind pin name
        if {$kind ne "flop" || $pin ne "SI"} {
            fail "[$bterm getName] reaches $name/$pin, which is no scan data input"
        }
    }
}
foreach inst [$block getInsts] {
    if {[kind [$inst getMaster]] ne "latch"} continue
    foreach load [cone_loads [[output_of $inst] getNet]] {
        lassign $load kind pin name
        if {$kind ne "flop" || $pin ne "SI"} {
            fail "lockup latch [plain [$inst getName]] reaches $name/$pin, which is no scan data input"
        }
    }
}
set scan_enable_loads 0
foreach load [cone_loads [[$block findBTerm scan_en] getNet]] {
    lassign $load kind pin name
    if {$kind eq "flop" && $pin eq "SE"} {
        incr scan_enable_loads
    }
}
set flop_count 0
foreach inst [$block getInsts] {
    if {[kind [$inst getMaster]] eq "flop"} {
        incr flop_count
    }
}
if {$scan_enable_loads != $flop_count} {
    fail "scan_en reaches the SE pins of $scan_enable_loads of $flop_count scan flops"
}

# Chains
# Chain i runs from scan_in[i] to scan_out[i]. A flop's QN output inverts.
set ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend ports $index
    }
}
set ports [lsort -integer $ports]
set chain_count [llength $ports]
if {$chain_count == 0 || [lindex $ports end] != $chain_count - 1} {
    puts "FAIL  $level scan shift: scan_in ports [lindex $ports 0] to [lindex $ports end], expected 0 to [expr {$chain_count - 1}]"
    exit 1
}

set chain_of {}
set lengths {}
set inversions {}
set traced 0
set table [list [format "%5s %6s %9s %7s %8s  %s" chain flops inverters latches output "flops by clock"]]
foreach chain $ports {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inverters 0
    set lockup_latches 0
    set inverted 0
    set domains {}
    set crossings 0
    set first_crossing ""
    set previous "scan_in\[$chain\]"
    set previous_domain ""
    set end ""
    while {$end eq ""} {
        set stages [next_stages $net]
        if {[llength $stages] == 0} {
            set end broken
            fail "chain $chain is broken after $previous: no scan input or scan output follows"
            break
        }
        if {[llength $stages] > 1} {
            set end fork
            fail "chain $chain forks after $previous into [llength $stages] scan inputs or outputs"
            break
        }
        lassign [lindex $stages 0] type target path_inverters latches
        incr inverters $path_inverters
        incr lockup_latches $latches
        set inverted [expr {($inverted + $path_inverters) % 2}]
        if {$type eq "port"} {
            set end port
            if {$target != $chain} {
                set end wrong
                fail "chain $chain ends at scan_out\[$target\]"
            }
            break
        }

        set name [plain [$target getName]]
        if {[dict exists $chain_of $name]} {
            set end loop
            if {[dict get $chain_of $name] == $chain} {
                fail "chain $chain loops back to $name after $length flops"
            } else {
                fail "chain $chain joins chain [dict get $chain_of $name] at $name"
            }
            break
        }
        dict set chain_of $name $chain
        incr length

        # Clock domains along the chain
        set flop_domain [domain $target]
        if {$flop_domain eq "none"} {
            fail "chain $chain: no clock reaches $name"
        }
        if {$previous_domain ne "" && $flop_domain ne $previous_domain && $latches == 0} {
            incr crossings
            if {$first_crossing eq ""} {
                set first_crossing "from $previous_domain to $flop_domain at $name"
            }
        }
        dict incr domains $flop_domain
        set previous_domain $flop_domain
        set previous $name

        set output [output_of $target]
        if {[[$output getMTerm] getName] eq "QN"} {
            set inverted [expr {1 - $inverted}]
        }
        set net [$output getNet]
    }

    if {$crossings > 0} {
        fail "chain $chain changes clock $crossings times without a lockup latch, first $first_crossing"
    }
    if {$length > $target_chain_length} {
        fail "chain $chain has $length flops, more than $target_chain_length"
    }
    if {$end eq "port" && $length == 0} {
        fail "chain $chain holds no flop"
    }
    if {$end eq "port" && $length > 0} {
        incr traced
    }
    lappend lengths $length
    lappend inversions $inverted
    set polarity [expr {$end ne "port" ? $end : ($inverted ? "inverted" : "true")}]
    set clock_counts {}
    dict for {clock count} $domains {
        lappend clock_counts "$count $clock"
    }
    lappend table [format "%5d %6d %9d %7d %8s  %s" $chain $length $inverters $lockup_latches $polarity [join $clock_counts ", "]]
}

# Registers off the chains
set off_chain {}
foreach inst [$block getInsts] {
    if {[kind [$inst getMaster]] eq "flop" && ![dict exists $chain_of [plain [$inst getName]]]} {
        lappend off_chain [plain [$inst getName]]
    }
}
if {[llength $off_chain] > 0} {
    fail "[llength $off_chain] scan flops are on no chain, for example [join [lrange $off_chain 0 2] {, }]"
}
set unscanned {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock] && [kind [$inst getMaster]] ne "flop"} {
        lappend unscanned [plain [$inst getName]]
    }
}
if {[llength $unscanned] > 0} {
    fail "[llength $unscanned] registers have no scan input, for example [join [lrange $unscanned 0 2] {, }]"
}

# Chain report
set chained [dict size $chain_of]
set report [open $work/chains.txt w]
foreach line $table {
    puts $line
    puts $report $line
}
close $report
set counts {}
foreach inst [$block getInsts] {
    if {[dict exists $chain_of [plain [$inst getName]]]} {
        dict incr counts [domain $inst]
    }
}
set clock_counts {}
dict for {clock count} $counts {
    lappend clock_counts "$count $clock"
}
puts "flops on the chains by clock: [join $clock_counts {, }]"
foreach fault $faults {
    puts $fault
}

set summary "$level scan shift: $chain_count chains, $chained flops"
if {[llength $faults] > 0} {
    append summary ", [llength $faults] faults in the chains"
}
if {$traced < $chain_count} {
    puts "FAIL  $summary, not simulated"
    exit 1
}

# Testbench setup
set cycles [expr {2 * [tcl::mathfunc::max {*}$lengths]}]
set file [open $work/scan_chains.vh w]
puts $file "localparam CHAINS = $chain_count;"
puts $file "localparam CYCLES = $cycles;"
set fields {}
foreach length [lreverse $lengths] {
    lappend fields "16'd$length"
}
puts $file "localparam \[16 * CHAINS - 1:0\] LENGTHS = {[join $fields {, }]};"
puts $file "localparam \[CHAINS - 1:0\] INVERTED = $chain_count'b[join [lreverse $inversions] {}];"
close $file

# Level's instance
# The test controls are held at 1 and the resets released. Every other
# input is held at 0.
set widths {}
set directions {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set width 1
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        set name $bus
        set width [expr {$bit + 1}]
    }
    if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
        dict set widths $name $width
    }
    dict set directions $name [$bterm getIoType]
}
set connections {}
foreach name [lsort [dict keys $widths]] {
    if {[dict get $directions $name] ne "INPUT"} {
        if {$name eq "scan_out"} {
            lappend connections "        .scan_out (scan_out)"
        }
        continue
    }
    switch -glob $name {
        clk - scan_in {
            set value $name
        }
        scan_en - test_mode - *rst_n {
            set value "1'b1"
        }
        default {
            set value "[dict get $widths $name]'d0"
        }
    }
    lappend connections "        .$name ($value)"
}
set file [open $work/scan_instance.vh w]
puts $file "    $level dut ("
puts $file [join $connections ",\n"]
puts $file "    );"
close $file

# Cell models
# The kit's models exist for the R threshold only. The L and SL cells are
# the same logic, so renamed copies stand in for them. Flops and latches
# get 100 ps from clock to output in every copy. The clock tree's buffers
# take no time in this simulation, so without that delay a flop at the end
# of a deeper branch would take its neighbour's new value at the same edge.
set models {}
set delayed 0
foreach model [glob $kit/verilog/stdcell/asap7sc7p5t_*.v $kit/verilog/stdcell/empty.v] {
    set file [open $model]
    incr delayed [regsub -all {buf \((QN?), (int_fwire_IQN?)\);} [read $file] {buf #0.1 (\1, \2);} text]
    close $file
    foreach vt {R L SL} {
        set copy $work/cells/[file rootname [file tail $model]]_$vt.v
        set file [open $copy w]
        puts -nonewline $file [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$vt]
        close $file
        lappend models $copy
    }
}
if {$delayed == 0} {
    puts "FAIL  $summary, no flop output found in the kit's cell models"
    exit 1
}
lappend models {*}[glob $project/model/macros/*.v]

# Simulation
if {[catch {exec iverilog -g2005 -s tbc_scan_tb -I $work -o $work/scan.vvp \
        $project/tb/scan/tbc_scan_tb.v {*}$netlists {*}$models >& $work/compile.log}]} {
    puts [exec tail -20 $work/compile.log]
    puts "FAIL  $summary, the netlist does not compile, see $work/compile.log"
    exit 1
}
if {[catch {exec timeout 3600 vvp -n $work/scan.vvp >& $work/simulation.log}]} {
    puts [exec tail -20 $work/simulation.log]
    puts "FAIL  $summary, the simulation did not finish, see $work/simulation.log"
    exit 1
}

set file [open $work/simulation.log]
set log [read $file]
close $file
foreach line [split $log \n] {
    if {[string match FAIL* $line]} {
        puts $line
    }
}
if {![regexp {shifted (\d+) cycles, compared (\d+) bits, (\d+) wrong in (\d+) chains} $log -> shifted compared wrong wrong_chains]} {
    puts "FAIL  $summary, the simulation gave no result, see $work/simulation.log"
    exit 1
}
append summary ", $shifted cycles, $compared bits compared"
if {$wrong > 0} {
    append summary ", $wrong wrong in $wrong_chains of $chain_count chains"
}
if {$wrong > 0 || $compared == 0 || [llength $faults] > 0} {
    puts "FAIL  $summary"
    exit 1
}
puts "PASS  $summary"
