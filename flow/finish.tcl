# Fill, extraction and the final database

source [file join [file dirname [info script]] lib.tcl]

start_stage 6_route 1

# Fill the rows, then tie the new cells to the supplies
set fillers {}
foreach flavor {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect
check_placement

# Write the layout before extraction, which drops the router's patches
save_stage 6_final

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
