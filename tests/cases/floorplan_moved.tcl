# Floorplan check case: pins out of order and a macro turned

# Usage: LAYOUT_DEF=IN BAD_DEF=OUT openroad -exit tests/cases/floorplan_moved.tcl
source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Swap the places of two ingress pins
set first [lindex [[$block findBTerm "in_data\[0\]"] getBPins] 0]
set second [lindex [[$block findBTerm "in_data\[1\]"] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_layer [$first_box getTechLayer]
set first_rect [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first $first_layer {*}$second_rect
odb::dbBox_create $second $first_layer {*}$first_rect

# Turn one pairing way so that its pins face away from its channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match *u_pairing* [$inst getName]] && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        break
    }
}

write_def $::env(BAD_DEF)
