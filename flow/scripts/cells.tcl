# Cell count of the synthesized netlist

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

read_verilog $build/1_synth.v
link_design $level

set cells [get_cells *]
set macros 0
set registers [llength [all_registers -cells]]
set slvt 0
foreach cell $cells {
    set name [get_property $cell ref_name]
    if {[[[ord::get_db] findMaster $name] isBlock]} {
        incr macros
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}

set report [open $build/cells.txt w]
puts $report "$level [llength $cells] cells"
puts $report "macros $macros"
puts $report "registers $registers"
puts $report [format "slvt %d (%.1f %%)" $slvt [expr {100.0 * $slvt / [llength $cells]}]]
close $report
puts [exec cat $build/cells.txt]
