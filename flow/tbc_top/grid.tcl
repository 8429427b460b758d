# Upper power grid of the top and its bumps

# Straps
# M8 and M9 carry the current from the bumps to the partitions. The deck
# allows them at most 2 um of width and wants 1 um beside a strap that wide,
# so 2 um at 6 um a rail is their densest mesh. M7 only lands the mesh on
# the M6 straps, in VDD and VSS pairs every 21.6 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.072 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partition landings
# The drop analysis draws a hardened block's current at the middle of each
# of its supply pins, so one M7 pair stands on that middle and the others
# follow at the core pitch.
foreach partition $partitions {
    set master [[ord::get_db] findMaster $partition]
    set left [$master getWidth]
    set right 0
    foreach mpin [[$master findMTerm VDD] getMPins] {
        foreach box [$mpin getGeometry] {
            set left [expr {min($left, [$box xMin])}]
            set right [expr {max($right, [$box xMax])}]
        }
    }
    set middle [ord::dbu_to_microns [expr {($left + $right) / 2}]]
    set first [expr {fmod($middle - (0.544 + 0.072) / 2, 21.6)}]

    define_pdn_grid -name $partition -voltage_domains CORE -macro -cells $partition -halo {1 1 1 1}
    add_pdn_stripe -grid $partition -layer M7 -width 0.544 -spacing 0.072 -pitch 21.6 -offset $first -starts_with POWER
    add_pdn_connect -grid $partition -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid $partition -layers {M7 M8} -cut_pitch {0.078 0.078}
}

pdngen

# Bumps
# The assumed bump array has a pad of each rail every bump_pitch, the VSS
# lattice shifted by half a pitch both ways, and the whole centred on the
# die. A pad's pin is the pieces of its own rail's M9 straps under it.
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]
set step [expr {[ord::microns_to_dbu $bump_pitch] / 2}]
set half [expr {[ord::microns_to_dbu $bump_size] / 2}]
set columns [expr {([$die dx] - 2 * $half) / $step}]
set rows [expr {([$die dy] - 2 * $half) / $step}]
set x0 [expr {[$die xMin] + ([$die dx] - $columns * $step) / 2}]
set y0 [expr {[$die yMin] + ([$die dy] - $rows * $step) / 2}]

foreach net {VDD VSS} type {POWER GROUND} parity {0 1} {
    set supply [$block findNet $net]
    set straps {}
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend straps $box
            }
        }
    }

    set bterm [odb::dbBTerm_create $supply $net]
    $bterm setSigType $type
    $bterm setIoType INOUT
    for {set i $parity} {$i <= $columns} {incr i 2} {
        for {set j $parity} {$j <= $rows} {incr j 2} {
            set x [expr {$x0 + $i * $step}]
            set y [expr {$y0 + $j * $step}]
            set pieces {}
            foreach box $straps {
                set xlo [expr {max([$box xMin], $x - $half)}]
                set xhi [expr {min([$box xMax], $x + $half)}]
                set ylo [expr {max([$box yMin], $y - $half)}]
                set yhi [expr {min([$box yMax], $y + $half)}]
                if {$xlo < $xhi && $ylo < $yhi} {
                    lappend pieces [list $xlo $ylo $xhi $yhi]
                }
            }
            if {[llength $pieces] == 0} {
                error "no $net strap under the pad at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
            }
            set pin [odb::dbBPin_create $bterm]
            foreach piece $pieces {
                odb::dbBox_create $pin $m9 {*}$piece
            }
            $pin setPlacementStatus FIRM
        }
    }
}
