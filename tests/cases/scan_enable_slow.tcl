# Scan enable check case: the scan_en port behind a long row of delay cells

# Usage: LAYOUT_DEF=IN BAD_DEF=OUT openroad -exit tests/cases/scan_enable_slow.tcl
source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
read_def $::env(LAYOUT_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set delay [$db findMaster HB4xp67_ASAP7_75t_R]

# Move the port onto a net of its own and lead it to the old net through 200 delay cells
set port [$block findBTerm scan_en]
set tree [$port getNet]
$port disconnect
set net [odb::dbNet_create $block scan_en_slow]
$port connect $net
for {set stage 0} {$stage < 200} {incr stage} {
    set cell [odb::dbInst_create $block $delay slow_scan_en_$stage]
    $cell setLocation 1000 1000
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    if {$stage == 199} {
        set net $tree
    } else {
        set net [odb::dbNet_create $block slow_scan_en_net_$stage]
    }
    [$cell findITerm Y] connect $net
}
write_def $::env(BAD_DEF)
