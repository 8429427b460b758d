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

# Clock tree of the level: its buffers and gates, and a straight line from
# each clock driver to each of its loads
if {[info exists ::env(CLOCK_TREE)]} {
    set outlines [open $build/$stage.clock.outlines w]
    puts $outlines "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            puts $outlines "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver $bterm
            }
        }
        if {$driver eq ""} continue
        set from_box [$driver getBBox]
        set from_x [expr {([$from_box xMin] + [$from_box xMax]) / 2}]
        set from_y [expr {([$from_box yMin] + [$from_box yMax]) / 2}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            puts $outlines "line $from_x $from_y $x $y"
            set cell [[$iterm getInst] getBBox]
            if {![[[$iterm getInst] getMaster] isBlock] && ![[[$iterm getInst] getMaster] isSequential]} {
                puts $outlines "clock [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]"
            }
        }
    }
    close $outlines
}
