# Physical and timing views of one level at one corner

set project $::env(PROJECT_DIR)
set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project/build/$level"}]
set platform $::env(FLOW_HOME)/platforms/asap7
source $project/flow/$level/settings.tcl

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
# The top's stages up to routing read the partitions' routed views
# (PARTITION_VIEWS=route), the later ones their final views.
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "."}]
if {[info exists partitions]} {
    foreach partition $partitions {
        read_lef [file normalize $project/build/$partition/$partition_views/$partition.lef]
    }
}

# Standard cells first, so that the session's units are ps and fF. CORNERS
# (SS FF) loads several corners at once for repair: setup is then repaired
# at the slow corner and hold at both.
suppress_message STA 1212
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}

# A session in scan shift mode (mode set before this file is read) opens
# the clock gates' plain arc in copies of the sequential libraries.
source $project/flow/scripts/gate_arcs.tcl
proc read_corner_liberty {corner file} {
    global corners mode build
    if {[info exists mode] && $mode eq "shift" && [string match *_SEQ_* [file tail $file]]} {
        set file [liberty_with_open_gates $file $build/liberty_shift]
    }
    if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
    } else {
        read_liberty $file
    }
}

foreach lib_corner $corners {
    foreach vt {LVT RVT SLVT} {
        foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${lib_corner}_nldm_{211120,220122,220123}.lib*]] {
            read_corner_liberty $lib_corner $lib
        }
    }

    # The memories have a typical view only
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
        read_corner_liberty $lib_corner $platform/lib/NLDM/$macro.lib
    }

    # Partition abstracts
    if {[info exists partitions]} {
        set view [dict get {SS slow TT typ FF fast} $lib_corner]
        foreach partition $partitions {
            read_corner_liberty $lib_corner [file normalize $project/build/$partition/$partition_views/${partition}_$view.lib]
        }
    }
}
