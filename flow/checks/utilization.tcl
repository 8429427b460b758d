# Starting utilization of one level, and its outline

set project $::env(PROJECT_DIR)
set level $::env(LEVEL)
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$project/build/$level/1_synth.v"}]
set floorplan [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "$project/build/$level/2_floorplan.odb"}]

foreach file [list $netlist $floorplan] {
    if {![file exists $file]} {
        puts "FAIL  $level: no file $file"
        exit 1
    }
}

# Outline
# The floorplan goes into a database of its own, because the session's
# database takes the netlist.
set floorplan_db [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan_db $floorplan} error] || [$floorplan_db getChip] eq "NULL"} {
    puts "FAIL  $level: cannot read $floorplan: $error"
    exit 1
}
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [expr {double([$floorplan_block getDbUnitsPerMicron])}]
set die [$floorplan_block getDieArea]
set core [$floorplan_block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area [expr {$core_width * $core_height}]
puts [format "%s die   %.3f x %.3f um, %.1f um2" $level $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "%s core  %.3f x %.3f um, %.1f um2" $level $core_width $core_height $core_area]

# Synthesized cells and macros
source $project/flow/scripts/libraries.tcl
if {[catch {read_verilog $netlist; link_design $level} error]} {
    puts "FAIL  $level: cannot read $netlist: $error"
    exit 1
}
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "%s cells %d, %.1f um2, macros %d, %.1f um2, utilization %.2f %%" \
    $level $cells $cell_area $macros $macro_area [expr {100 * $utilization}]]

# Targets
# The macro area is the one that the outline was derived from, so a
# netlist that lost or gained a memory fails here first.
if {$level ni {tbc_slice tbc_extract}} {
    puts "$level: no utilization target"
    exit 0
}
set target_utilization [dict get {tbc_slice 0.54 tbc_extract 0.55} $level]
set target_macro_area [dict get {tbc_slice 13202.0 tbc_extract 702.0} $level]
set failures 0
set message [format "%s macro area %.1f um2, target %.0f um2 within 1 um2" $level $macro_area $target_macro_area]
if {abs($macro_area - $target_macro_area) > 1.0} {
    puts "FAIL  $message"
    incr failures
} else {
    puts "pass  $message"
}
set message [format "%s starting utilization %.2f %%, target %.0f %% within 0.5 points" \
    $level [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
if {abs($utilization - $target_utilization) > 0.005} {
    puts "FAIL  $message"
    incr failures
} else {
    puts "pass  $message"
}
exit [expr {$failures > 0}]
