# Power grid

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

read_db $build/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and the M5 and M6 mesh
if {$level eq "tbc_top"} {
    define_pdn_grid -name core -voltage_domains CORE
} else {
    # The M6 straps are the partition's supply pins, which the top reaches
    # from M7.
    define_pdn_grid -name core -voltage_domains CORE -pins M6
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fake* $master] && [lsearch $memories $master] < 0} {
        lappend memories $master
    }
}
if {[llength $memories] > 0} {
    # The memories' rails run on M4 under their obstruction, so M5 straps
    # at a finer pitch cross every macro and drop onto each rail.
    define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo {1 1 1 1}
    add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
    add_pdn_connect -grid memories -layers {M4 M5}
    add_pdn_connect -grid memories -layers {M5 M6}
}

if {$level eq "tbc_top"} {
    # M7 crosses the partitions and drops onto their M6 pins. M8 and M9
    # carry the current from the bumps, 50 um apart on each rail. The cut
    # pitches keep the vias of the wide straps at the deck's spacing.
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch -offset 5.0
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch -offset 5.0
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions -halo {1 1 1 1}
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen

if {$level eq "tbc_top"} {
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
}

# Supply connections
# Every supply pin has its net, and every macro's supply pins take vias
# from the grid inside the macro's outline.
proc via_bottom {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [[$via getBottomLayer] getName]
}

foreach inst [[ord::get_db_block] getInsts] {
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set pin "[$inst getName]/[$mterm getName]"
        if {[$iterm getNet] eq "NULL"} {
            error "$pin has no supply net"
        }
        if {![[$inst getMaster] isBlock]} continue

        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
        set vias 0
        foreach swire [[$iterm getNet] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] && [via_bottom $box] in $layers
                    && [$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax]
                    && [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
                    incr vias
                }
            }
        }
        if {$vias == 0} {
            error "$pin is not reached by the power grid"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $build/3_pdn.odb
