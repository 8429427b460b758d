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

# The top's upper grid and its bumps
if {[file exists $project/flow/$level/grid.tcl]} {
    source $project/flow/$level/grid.tcl
} else {
    pdngen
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
