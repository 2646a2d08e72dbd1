# Clock check case: one flop clocked through a row of delay cells

# Usage: LAYOUT_DEF=IN BAD_DEF=OUT openroad -exit tests/cases/clock_late_leaf.tcl
source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
read_def $::env(LAYOUT_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set delay [$db findMaster HB4xp67_ASAP7_75t_R]

# Put eight delay cells in front of the first scan flop's clock pin
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { set flop $inst; break }
}
set pin [$flop findITerm CLK]
set net [$pin getNet]
$pin disconnect
lassign [$flop getLocation] x y
for {set stage 0} {$stage < 8} {incr stage} {
    set cell [odb::dbInst_create $block $delay late_clock_$stage]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_net_$stage]
    [$cell findITerm Y] connect $net
}
$pin connect $net
write_def $::env(BAD_DEF)
