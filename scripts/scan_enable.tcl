# Scan enable arrival

# Usage: LAYOUT_DEF=FILE [LAYOUT_SPEF=FILE] REPORT=FILE openroad -exit scripts/scan_enable.tcl
# The OCCs wait 16 PLL cycles after the synchronized fall of scan_en before the first capture pulse. The latest
# arrival of scan_en at any of its loads, at the slow corner, must come before 16 cycles of the faster PLL clock.
set here [file dirname [info script]]
source [file join $here .. flow setup.tcl]

set limit [expr {16 * 640.0}]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
foreach flavor $flavors {
    foreach group [list SEQ_${flavor}_SS_nldm_220123.lib INVBUF_${flavor}_SS_nldm_220122.lib.gz \
                       SIMPLE_${flavor}_SS_nldm_211120.lib.gz AO_${flavor}_SS_nldm_211120.lib.gz OA_${flavor}_SS_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach master $macro_masters { read_liberty $platform/lib/NLDM/$master.lib }
read_def $::env(LAYOUT_DEF)

# Time scan_en as the input it is at the start of capture, launched at 0 with its driver and derates
set ::clock_tree_built 1
read_sdc $constraints_dir/capture.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock seg_clk [get_ports scan_en]
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
    read_spef $::env(LAYOUT_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
worst_slack -max

# Walk the scan_en tree through buffers and inverters to its loads
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set loads {}
set repeaters 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            incr repeaters
            lappend nets [[$inst findITerm Y] getNet]
        } else {
            lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

set latest 0.0
set worst ""
foreach name $loads {
    set vertex [lindex [[get_pins $name] vertices] 0]
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set arrival [expr {[[$paths next] arrival] * 1e12}]
            if {$arrival > $latest} {
                set latest $arrival
                set worst $name
            }
        }
        $paths finish
    }
}

set ok [expr {[llength $loads] > 0 && $latest > 0 && $latest < $limit}]
set line [format "%s scan_en reaches %d loads through %d buffers, latest %.1f ps at %s, limit %.0f ps" \
    [expr {$ok ? "PASS" : "FAIL"}] [llength $loads] $repeaters $latest $worst $limit]
puts $line
set out [open $::env(REPORT) w]
puts $out $line
close $out
exit [expr {$ok ? 0 : 1}]
