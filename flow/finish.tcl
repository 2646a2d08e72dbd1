# Fill, extraction and the final database

source [file join [file dirname [info script]] lib.tcl]

start_stage 6_route 1

# The strips in front of the macros' pins were placement blockages; fill under them too, since a row left
# open there cuts the n-well between the row's end taps and the cells in the channel
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
place_fillers
check_placement

# Write the layout before extraction, which drops the router's patches
save_stage 6_final

# Keep the parasitics where the router left violations, which the DRC count already shows
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build/6_final.spef
