# Layout picture

source [file join [file dirname [info script]] setup.tcl]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
read_def $::env(LAYOUT_DEF)

# Show cells, macros and the signal layers, without the power grid
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
