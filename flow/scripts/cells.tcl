# Cell count of the synthesized netlist
#
# It reads the synthesis database, which holds every cell and partition
# master, so the top can be counted before its partitions' final views exist.

set project $::env(PROJECT_DIR)
set level $::env(LEVEL)
set build $project/build/$level
read_db $build/orfs/results/asap7/$level/base/1_synth.odb

set cells [[ord::get_db_block] getInsts]
set macros 0
set registers 0
set slvt 0
foreach cell $cells {
    set master [$cell getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} {
        incr registers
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
