# SLVT check case: every RVT cell moved to SLVT

# Usage: LAYOUT_DEF=IN BAD_DEF=OUT openroad -exit tests/cases/slvt_everywhere.tcl
source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
read_def $::env(LAYOUT_DEF)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base] && ![string match TAPCELL* $base]} {
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL"} { $inst swapMaster $twin }
    }
}
write_def $::env(BAD_DEF)
