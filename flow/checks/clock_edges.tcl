# Clock edges on which a sink launches or samples
proc active_edges {pin} {
    set active {}
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup}} {
                foreach arc [$edge timing_arcs] {
                    lappend active [$arc from_edge_name]
                }
            }
        }
        $edges finish
    }
    return [lsort -unique $active]
}
