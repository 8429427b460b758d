# Placement steps of the top after global placement

# Reset synchronizers
# Both stages of each synchronizer stand just inside the die below their
# reset pin, so the asynchronous wire to the first stage is short.
foreach {port prefix} {rst_n u_core_reset_sync axil_rst_n u_axi_reset_sync} {
    set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[[$block getCoreArea] yMax] - [ord::microns_to_dbu 1.5]}]
    set moved 0
    foreach inst [$block getInsts] {
        if {[string match "$prefix.*" [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            $inst setLocation $x $y
            set y [expr {$y - [ord::microns_to_dbu 0.27]}]
            incr moved
        }
    }
    if {$moved != 2} {
        error "$prefix has $moved registers, not 2"
    }
}

# Lockup latches
# A latch stands beside the clk_axi register that drives it, so that it
# joins that register's clock tree and not a branch across the die.
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            $inst setLocation {*}[[$iterm getInst] getLocation]
        }
    }
}
