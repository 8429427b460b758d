# Outlines of a level for its picture: die, macros, cells and pins

set build $::env(PROJECT_DIR)/build/$::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
read_db $build/$stage.odb
set block [ord::get_db_block]

set outlines [open $build/$stage.outlines w]
set die [$block getDieArea]
puts $outlines "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isSequential]} {
        set kind register
    } elseif {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
        continue
    } else {
        set kind cell
    }
    puts $outlines "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $outlines "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $outlines
