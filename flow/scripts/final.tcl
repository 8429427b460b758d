# Finish: fill, supplies, final views and extraction

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

read_db $build/5_5_slew.odb
set block [ord::get_db_block]
set reports $build/reports

source $project/flow/scripts/net_names.tcl

# Fill
# Filler cells carry the rails and wells through every gap in the rows,
# each gap with the threshold implant of its neighbours.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v

# Parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
