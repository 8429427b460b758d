# Outlines of the placed level for its picture: die, macros, cells and pins

set build $::env(PROJECT_DIR)/build/$::env(LEVEL)
read_db $build/4_place.odb
set block [ord::get_db_block]

set outlines [open $build/4_place.outlines w]
set die [$block getDieArea]
puts $outlines "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isSequential]} {
        set kind register
    } elseif {[string match TAPCELL* [$master getName]]} {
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
