# Clock insertion delay and skew

# Usage: LAYOUT_DEF=FILE [LAYOUT_SPEF=FILE] MODE=func|shift|capture CORNER=ss|ff REPORT=FILE \
#     openroad -exit scripts/clock_tree.tcl
# Each domain is the set of flops and memory macro clock pins below one OCC. Insertion delay is the latest
# arrival of the rising clock edge at a flop or macro clock pin, counted from the clock port; skew is the
# spread of those latest arrivals within the domain.
set here [file dirname [info script]]
source [file join $here .. flow setup.tcl]
source [file join $here .. flow scan.tcl]

set insertion_limit 380.0
set skew_limit 60.0
set mode $::env(MODE)
set corner $::env(CORNER)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
foreach flavor $flavors {
    foreach group {SEQ_${flavor}_$corner_tag($corner)_nldm_220123.lib INVBUF_${flavor}_$corner_tag($corner)_nldm_220122.lib.gz
                   SIMPLE_${flavor}_$corner_tag($corner)_nldm_211120.lib.gz AO_${flavor}_$corner_tag($corner)_nldm_211120.lib.gz
                   OA_${flavor}_$corner_tag($corner)_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
foreach master $macro_masters { read_liberty $platform/lib/NLDM/$master.lib }
read_def $::env(LAYOUT_DEF)

set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
# OpenSTA passes no rising edge through a clock gate whose enable or test enable is held high: test_mode = 0
# holds the OCC gates open in func, and scan_en = 1 the functional gates in shift. Lift those cases and hold
# the OCC mux selects where the mode puts them, so the clock paths stay the same.
if {$mode eq "func"} {
    unset_case_analysis [get_ports test_mode]
    set measured {core_clk seg_clk}
} elseif {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins {u_occ_*.u_mux.u_clkmux_inv/A u_occ_*.u_mux.u_clkmux_ao/B2}]
    set measured {shift_clk}
} else {
    set measured {core_clk seg_clk}
}
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
    read_spef $::env(LAYOUT_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# Latest rising-edge arrival of the mode's own clocks at a clock pin, in ps
proc latest_rise {pin} {
    global measured
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {max (\S+) \^} [$path tag] -> clock] || $clock ni $measured} continue
        set arrival [expr {[$path arrival] * 1e12}]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    $paths finish
    return $latest
}

# Time the design once, so that the arrivals exist
worst_slack -max

set block [ord::get_db_block]
set arrivals [dict create]
set untimed 0
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set domain [clock_domain [$inst findITerm CLK]]
    if {$domain eq ""} continue
    set arrival [latest_rise [get_pins "[$inst getName]/CLK"]]
    if {$arrival eq ""} {
        incr untimed
        continue
    }
    dict lappend arrivals $domain $arrival
}

# Memory macros: each clock pin counts in its domain like a flop, behind its macro clock gate
set macro_arrivals [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {![regexp {^[wr]?clk$} [$mterm getName]]} continue
        set domain [clock_domain $iterm]
        if {$domain eq ""} {
            incr untimed
            continue
        }
        set arrival [latest_rise [get_pins "[$inst getName]/[$mterm getName]"]]
        if {$arrival eq ""} {
            incr untimed
            continue
        }
        dict lappend arrivals $domain $arrival
        dict lappend macro_arrivals $domain $arrival
    }
}

set failures 0
set out [open $::env(REPORT) a]
dict for {domain times} $arrivals {
    set latest [tcl::mathfunc::max {*}$times]
    set skew [expr {$latest - [tcl::mathfunc::min {*}$times]}]
    set ok [expr {$latest <= $insertion_limit && $skew <= $skew_limit}]
    if {!$ok} { incr failures }
    set line [format "%-8s %-3s %-11s %6d %9.1f %7.1f %s" $mode $corner $domain [llength $times] $latest $skew \
        [expr {$ok ? "PASS" : "FAIL"}]]
    puts $line
    puts $out $line
}
dict for {domain times} $macro_arrivals {
    set line [format "%-8s %-3s %-11s %6d %9.1f %7.1f macro clock pins, counted above" $mode $corner $domain \
        [llength $times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    puts $line
    puts $out $line
}
close $out
if {[dict size $macro_arrivals] != 2} {
    puts "FAIL memory macro clock pins found in [dict size $macro_arrivals] domains, not 2"
    exit 1
}
if {$untimed || [dict size $arrivals] != 2} {
    puts "FAIL $untimed flops or macro clock pins without a rising clock edge, [dict size $arrivals] domains found"
    exit 1
}
exit [expr {$failures ? 1 : 0}]
