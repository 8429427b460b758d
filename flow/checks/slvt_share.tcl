# Share of SLVT cells among the standard cells of one level

set project $::env(PROJECT_DIR)
set level $::env(LEVEL)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$project/build/$level/6_final.odb"}]
set target_share 0.32

source $project/flow/checks/read_layout.tcl
set block [read_layout $level $database {source $project/flow/scripts/libraries.tcl}]

# Count by threshold voltage
# Fill, decap, tap and end cells carry no logic, and macros and partitions
# are not standard cells, so none of them counts.
set counted {L 0 R 0 SL 0}
set excluded 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        incr excluded
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> threshold]} {
        lappend unknown [$master getName]
        continue
    }
    dict incr counted $threshold
}

set cells [expr {[dict get $counted L] + [dict get $counted R] + [dict get $counted SL]}]
puts [format "%s: %d standard cells (LVT %d, RVT %d, SLVT %d), %d fill, decap, tap and macro instances left out" \
    $level $cells [dict get $counted L] [dict get $counted R] [dict get $counted SL] $excluded]

if {[llength $unknown] > 0} {
    puts "FAIL  $level: [llength $unknown] cells of no known threshold voltage: [lrange [lsort -unique $unknown] 0 4]"
    exit 1
}
if {$cells == 0} {
    puts "FAIL  $level: no standard cells in $database"
    exit 1
}

set share [expr {double([dict get $counted SL]) / $cells}]
set message [format "%s: SLVT %d of %d cells, %.1f %%, target at most %.0f %%" \
    $level [dict get $counted SL] $cells [expr {100 * $share}] [expr {100 * $target_share}]]
if {$share > $target_share} {
    puts "FAIL  $message"
    exit 1
}
puts "pass  $message"
