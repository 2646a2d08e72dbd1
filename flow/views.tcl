# Hand-off views of one corner

source [file join [file dirname [info script]] lib.tcl]

set corner $::env(CORNER)
set views $build/views
file mkdir $views

# Read this corner alone, since a second loaded corner would leak its delays into the model
foreach file [corner_libraries $corner] { read_liberty $file }
read_db $build/6_final.odb
set_dont_use $dont_use
set_wires
read_spef $build/6_final.spef

# Write the model without the drivers of the inputs, which it would count into every arc
set ::clock_tree_built 1
set ::block_model 1
read_sdc $constraints_dir/func.sdc
write_timing_model -library_name ${design_top}_$corner $views/${design_top}_$corner.lib

if {$corner eq [lindex $corners 0]} {
    write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
}
