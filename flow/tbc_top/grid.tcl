# Upper power grid of the top and its bumps

# Straps
# M7 crosses the partitions and drops onto their M6 pins. M8 and M9 carry
# the current from the bumps, 50 um apart on each rail. The cut pitches keep
# the vias of the wide straps at the deck's spacing.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch -offset 5.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions -halo {1 1 1 1}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Bumps
# The assumed bump array feeds the grid: a supply pin on the M9 straps
# every 50 um, with the VSS rows halfway between the VDD rows.
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set pitch [ord::microns_to_dbu $bump_pitch]
foreach net {VDD VSS} type {POWER GROUND} first [list [expr {$pitch / 2}] $pitch] {
    set supply [$block findNet $net]
    set bterm [odb::dbBTerm_create $supply $net]
    $bterm setSigType $type
    $bterm setIoType INOUT
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            set half [expr {[$box getDX] / 2}]
            set x [expr {[$box xMin] + $half}]
            for {set y $first} {$y + $half <= [$box yMax]} {incr y $pitch} {
                if {$y - $half < [$box yMin]} continue
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
                $pin setPlacementStatus FIRM
            }
        }
    }
}
