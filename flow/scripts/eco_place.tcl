# Placement of an ECO's changed cells, shared by the ECO's rounds and the
# slew stage
# cells: a dict from each instance's name before the change to a list that
# starts with its master's name. Cells that kept their master are locked, so
# only new and resized cells move, and take their status back afterwards.
proc place_changed_cells {block cells} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
            lappend locked $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $locked {
        $inst setPlacementStatus $status
    }
    check_placement -verbose
}
