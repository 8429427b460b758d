# Physical and timing views of one level at one corner

set project $::env(PROJECT_DIR)
set level $::env(LEVEL)
set build $project/build/$level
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

# Standard cells first, so that the session's units are ps and fF
suppress_message STA 1212
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_{211120,220122,220123}.lib*]] {
        read_liberty $lib
    }
}

# The memories have a typical view only
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Partition abstracts
if {[info exists partitions]} {
    set view [dict get {SS slow TT typ FF fast} $corner]
    foreach partition $partitions {
        read_lef $project/build/$partition/$partition.lef
        read_liberty $project/build/$partition/${partition}_$view.lib
    }
}
