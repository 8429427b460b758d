# Floorplan: outline, macros and pins

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

read_verilog $build/1_synth.v
link_design $level
read_sdc $project/flow/constraints/$level.func.sdc

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Ports in bit order
proc ports_of {pattern} {
    set found {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            set bus $name
            set bit 0
        }
        lappend found [list $bus $bit $name]
    }
    set names {}
    foreach port [lsort -index 0 -dictionary [lsort -index 1 -integer $found]] {
        lappend names [lindex $port 2]
    }
    return $names
}

# Cell and macro areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

proc macro_named {macros name} {
    foreach inst $macros {
        if {[regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} {
            return $inst
        }
    }
    error "no macro named $name"
}

# Outline
# The outline is fixed at RTL freeze, so that no change of synthesis can
# move it.
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# Macros
switch $level {
    tbc_slice {
        # Accumulator files at the west end by the power estimator, the
        # ring banks, then the scale memories at the east end by the read
        # port. Every macro stands at the north edge. place_macro raises a
        # macro by up to one M4 track to put its pins on tracks, so each
        # starts a track low to stay inside the core.
        set x $core_left
        foreach name $macro_row {
            set inst [macro_named $macros $name]
            set master [$inst getMaster]
            set x [expr {$x + $pin_channel}]
            set y [expr {$core_top - [um [$master getHeight]] - 0.048}]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orientation
            set x [expr {$x + [um [$master getWidth]]}]
        }
    }
    tbc_extract {
        # The table stands at the north edge, flush east, with its pins
        # facing the logic to its west. It starts a track low, as in the
        # slice.
        set inst [lindex $macros 0]
        set master [$inst getMaster]
        set x [expr {$core_right - [um [$master getWidth]]}]
        set y [expr {$core_top - [um [$master getHeight]] - 0.048}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orientation
    }
    tbc_top {
        set slices {}
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
            switch [[$inst getMaster] getName] {
                tbc_slice { lappend slices $inst }
                tbc_extract { set extract_inst $inst }
            }
        }
        set slice_width [um [[[lindex $slices 0] getMaster] getWidth]]
        set slice_height [um [[[lindex $slices 0] getMaster] getHeight]]
        set extract_height [um [[$extract_inst getMaster] getHeight]]

        # Slices in a column along the west edge, u_slice0 at the north.
        # u_slice2 and u_slice3 are mirrored, so the port corners of
        # u_slice1 and u_slice2 meet at the channel between them.
        # place_macro moves a partition by up to one track to put its pins on
        # tracks, so the channels are planned 0.1 um narrower to stay within
        # their width after that.
        set placed_channel [expr {$partition_channel - 0.1}]

        # place_macro puts the pins of the west edge on tracks but leaves x
        # alone, so the slices' clock pin on M5 came off the M5 tracks, and
        # the router found no access point at two of the four. Each slice
        # therefore starts where its clock pin lands on an M5 track.
        set clock_pin [[[[lindex $slices 0] getMaster] findMTerm clk] getBBox]
        set clock_pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
        set clock_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
        lassign [$clock_tracks getGridPatternX 0] track_origin track_count track_pitch
        set track [expr {([ord::microns_to_dbu $ingest_strip] + $clock_pin_x - $track_origin) / $track_pitch}]
        set slice_x [um [expr {$track_origin + $track * $track_pitch - $clock_pin_x}]]
        set y [expr {$die_height - $scan_ring}]
        foreach index {0 1 2 3} inst $slices orientation {R0 R0 MX MX} {
            set y [expr {$y - $slice_height}]
            set slice_y($index) $y
            place_macro -macro_name [$inst getName] -location [list $slice_x $y] -orientation $orientation
            set y [expr {$y - $placed_channel}]
        }

        # The extractor is centred on the channel between u_slice1 and
        # u_slice2, one channel east of the slices.
        set channel_middle [expr {$slice_y(1) - $placed_channel / 2.0}]
        set extract_x [expr {$slice_x + $slice_width + $placed_channel}]
        set extract_y [expr {$channel_middle - $extract_height / 2.0}]
        place_macro -macro_name [$extract_inst getName] -location [list $extract_x $extract_y] -orientation R0
    }
}

# Macro legality
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# Rows, taps and keep-outs
set halo [expr {[info exists macro_halo] ? $macro_halo : $partition_halo}]
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# Pin channels
# Soft blockages keep the global placer out of each memory's pin channel,
# from the foot of its keep-out to the north edge, so that the logic forms
# its band and the channels keep their tracks for the pins' wires. The
# repair and hold buffers that the pins need may still be put there.
foreach inst $macros {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set channel_right [um [$box xMin]]
    set channel_left [expr {max($core_left, $channel_right - $pin_channel)}]
    set channel_bottom [expr {[um [$box yMin]] - $halo}]
    create_blockage -soft -region [list $channel_left $channel_bottom $channel_right $core_top]
}

# Pins
# Each bus is one group in bit order, and every group of a side shares its
# region.
proc pin_group {side from to patterns} {
    foreach pattern $patterns {
        set names [ports_of $pattern]
        if {[llength $names] == 0} {
            error "no port matches $pattern"
        }
        set_io_pin_constraint -group -order -region $side:$from-$to -pin_names $names
    }
}

switch $level {
    tbc_slice {
        # Ingest at the south end of the west edge. Requests, returns,
        # status, configuration, clock and test on the east edge below the
        # scale memories, with the returns nearest the south-east corner.
        pin_group left 0 30 {in_*}
        pin_group right 0 $east_pin_span {rt_* rq_* st_* cfg_* rst_n test_mode scan_en scan_in* scan_out*}
        # The clock enters at the middle of the logic band's edge, beside
        # the clock tree's centre.
        pin_group bottom [expr {$die_width / 2 - 1}] [expr {$die_width / 2 + 1}] {clk}
    }
    tbc_extract {
        # Returns of u_slice1 and u_slice2 on the west edge either side of
        # the channel between them, u_slice0 on the north edge, and
        # u_slice3 on the south edge with the trigger. The output,
        # configuration and test are on the east edge.
        set middle [expr {$die_height / 2.0}]
        set north_end [expr {$die_width - $pin_channel - [um [[[lindex $macros 0] getMaster] getWidth]]}]
        pin_group top 0 $north_end {rq0_* rt0_* st0_*}
        # The clock enters at the middle of the west edge, in line with the
        # top's channel between u_slice1 and u_slice2.
        pin_group left [expr {$middle - 1}] [expr {$middle + 1}] {clk}
        pin_group left [expr {$middle + 2}] [expr {$middle + 60}] {rq1_* rt1_* st1_*}
        pin_group left [expr {$middle - 60}] [expr {$middle - 2}] {rq2_* rt2_* st2_*}
        pin_group bottom 0 $die_width {rq3_* rt3_* st3_* trg_*}
        pin_group right [expr {$middle - 60}] [expr {$middle + 10}] {o_*}
        pin_group right [expr {$middle + 10}] $die_height {cfg_* st_missing* st_triggers* rst_n test_mode scan_en scan_in* scan_out*}
    }
    tbc_top {
        # Streams in lane order beside their own slices, AXI4-Lite and the
        # clock over the east column, the trigger under it, the output on
        # the east edge and the scan ring on the rest of the south edge.
        foreach index {0 1 2 3} {
            pin_group left $slice_y($index) [expr {$slice_y($index) + $slice_height}] "ch${index}_*"
        }
        set east_column [expr {$extract_x - $partition_channel / 2.0}]
        pin_group top $east_column $die_width {rst_n axil_rst_n s_axil_* axi_phase}
        # The clock enters on the west edge level with the channel between
        # u_slice1 and u_slice2, where the top's trunk starts.
        pin_group left [expr {$channel_middle - 1}] [expr {$channel_middle + 1}] {clk}
        pin_group bottom $east_column $die_width {trig_*}
        pin_group right $extract_y [expr {$extract_y + $extract_height}] {out_*}
        pin_group bottom 0 [expr {$east_column - 2}] {test_mode scan_en scan_in* scan_out*}
    }
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance 2 -min_distance_in_tracks -corner_avoidance 2

# The synthesized cell area, for the check of the utilization target
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

# Report
set core_area [expr {$core_width * $core_height}]
set report [open $build/reports/floorplan.txt w]
puts $report [format "die          %.3f x %.3f um" $die_width $die_height]
puts $report [format "core         %.3f x %.3f um" $core_width $core_height]
puts $report [format "cell area    %.1f um2" $cell_area]
puts $report [format "macro area   %.1f um2" $macro_area]
puts $report [format "utilization  %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach inst $macros {
    set box [$inst getBBox]
    puts $report [format "%-40s %-20s %s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $report
puts [exec cat $build/reports/floorplan.txt]

write_db $build/2_floorplan.odb
