# Floorplan and scan check

# Usage: LAYOUT_DEF=FILE openroad -exit scripts/check_floorplan.tcl
# The floorplan DEF (after the scan swap) is held to the starting utilization, the placed or routed DEF to the
# chains; both to the outline, macros, keep-outs, pins and routing layers. The targets come from the flow's
# own settings.
set here [file dirname [info script]]
source [file join $here .. flow setup.tcl]
source [file join $here .. flow scan.tcl]

# A check with a key may be listed in signoff/pending as floorplan/KEY with its reason: a listed miss is
# reported as listed and does not fail the run, and a listed check that passes says that its row can go.
set pending_file [file join $here .. signoff pending]
proc listed_reason {key} {
    global pending_file
    if {![file exists $pending_file]} { return "" }
    set handle [open $pending_file]
    set reason ""
    while {[gets $handle line] >= 0} {
        if {[lindex [split [string trim $line] " "] 0] eq "floorplan/$key"} {
            set reason [string trim [string range [string trim $line] [string length "floorplan/$key"] end]]
            break
        }
    }
    close $handle
    return $reason
}

set failures 0
proc check {ok text {key ""}} {
    global failures
    set reason [expr {$key eq "" ? "" : [listed_reason $key]}]
    if {$ok} {
        puts "PASS $text"
        if {$reason ne ""} { puts "note: the row floorplan/$key of signoff/pending is no longer needed" }
    } elseif {$reason ne ""} {
        puts "listed floorplan/$key: $text ($reason)"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc is_filler {master} {
    expr {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
puts "check: reading $::env(LAYOUT_DEF)"
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set width [microns [$core dx]]
set height [microns [$core dy]]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

set cells 0
set placed 0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_filler $master]} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "CORE"} {
        incr cells
        if {[$inst isPlaced]} { incr placed }
    }
}
set placed [expr {$placed > $cells / 2}]
set share [expr {$used / ($width * $height)}]

# Outline
check [expr {abs($width / $height - $aspect) <= 0.01 * $aspect}] \
    [format "core %.2f x %.2f um, aspect %.3f, target %.1f within 1%%" $width $height [expr {$width / $height}] $aspect]
if {$placed == 0} {
    check [expr {abs($share - $utilization) <= 0.005}] [format "starting utilization %.2f%%, target %.0f%% within 0.5 points" \
        [expr {100 * $share}] [expr {100 * $utilization}]] utilization
} else {
    puts [format "note: utilization %.2f%% with %d cells" [expr {100 * $share}] $cells]
}

# Macros: by master and the indices in their names, as the floorplan placed them
proc macros_of {master_name unit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set name [$inst getName]
        set at [string first $unit $name]
        if {$at < 0} continue
        lappend found [list $inst [regexp -all -inline {\d+} [string range $name [expr {$at + [string length $unit]}] end]]]
    }
    return $found
}

set turned {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MX MY R180}} { lappend turned [$inst getName] }
}
check [expr {[llength $turned] == 0}] "no macro turned by 90 degrees ([llength $turned] turned)"

set pairing [macros_of fakeram_256x128 u_pairing]
set wrong {}
set columns [dict create]
foreach entry $pairing {
    lassign $entry inst indices
    lassign [lrange $indices end-1 end] bank way
    set expected [expr {$bank < 4 ? ($way ? "R0" : "MY") : ($way ? "MX" : "R180")}]
    if {[$inst getOrient] ne $expected} { lappend wrong "[$inst getName]:[$inst getOrient]" }
    dict set columns $bank $way [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]]]
}
check [expr {[llength $pairing] == 16 && [llength $wrong] == 0}] \
    "16 pairing macros, way 0 pins east and way 1 pins west ([llength $pairing] found, wrong: $wrong)"
set stacked 1
set channels {}
for {set bank 0} {$bank < 4} {incr bank} {
    foreach way {0 1} {
        if {![dict exists $columns $bank $way] || ![dict exists $columns [expr {$bank + 4}] $way]} { set stacked 0; continue }
        lassign [dict get $columns $bank $way] x_north y_north
        lassign [dict get $columns [expr {$bank + 4}] $way] x_south y_south
        if {abs($x_north - $x_south) > 0.01 || $y_north <= $y_south} { set stacked 0 }
    }
    if {[dict exists $columns $bank 0] && [dict exists $columns $bank 1]} {
        lappend channels [format %.2f [expr {[lindex [dict get $columns $bank 1] 0] - [lindex [dict get $columns $bank 0] 0] - 16.72}]]
    }
}
check $stacked "bank b stands directly above bank b+4"
set wide 1
foreach channel $channels { if {$channel < 10.0 || $channel > 14.0} { set wide 0 } }
check [expr {$wide && [llength $channels] == 4}] "bank channels of about 12 um: $channels"

set east_edge 0.0
foreach entry $pairing {
    set east_edge [expr {max($east_edge, [microns [[[lindex $entry 0] getBBox] xMax]])}]
}
check [expr {abs($east_edge - $core_right) < 0.5}] "pairing field flush with the east edge of the core"

foreach {master unit count orients} {
    fakeram_256x128 u_context 4 {MY R0}
    fakeram7_64x256 u_straddle 3 {R0}
    fakeregfile_64x64 u_record_fifo 4 {MY}
} {
    set found [macros_of $master $unit]
    set wrong {}
    foreach entry $found {
        if {[[lindex $entry 0] getOrient] ni $orients} { lappend wrong [[lindex $entry 0] getName] }
    }
    check [expr {[llength $found] == $count && [llength $wrong] == 0}] \
        "$count $unit macros in $orients ([llength $found] found, wrong: $wrong)"
}

# Keep-outs: a density-limited strip in front of every macro's pin edge, and no cell inside a macro
set strips [dict create]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend strips [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
        [$blockage getMaxDensity]]
}
set bare {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    set y0 [microns [$box yMin]]
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    set found 0
    foreach strip $strips {
        lassign $strip sx0 sy0 sx1 sy1 density
        if {$sy1 <= $y0 || $sy0 >= [microns [$box yMax]] || $density <= 0 || $density > 60} continue
        if {$pins_east && $sx0 >= $x1 && $sx0 - $x1 < 2.0} { set found 1 }
        if {!$pins_east && $sx1 <= $x0 && $x0 - $sx1 < 2.0} { set found 1 }
    }
    if {!$found} { lappend bare [$inst getName] }
}
check [expr {[llength $bare] == 0}] "every macro has a hold-buffer strip in front of its pins ([llength $bare] without)"

if {$placed} {
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
    }
    set inside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach macro $macro_boxes {
            if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax] && [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} {
                incr inside
            }
        }
    }
    check [expr {$inside == 0}] "no cell overlaps a macro ($inside do)"
}

# Pins: the north edge in the hub's order with the clocks at the midline, test pins on the west edge
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
                [[$box getTechLayer] getName]]
        }
    }
    return {}
}

proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}
set north [list in_valid {*}[bits in_data 256] {*}[bits in_conn 11] {*}[bits in_seq 32] {*}[bits in_bytes 6] \
    {*}[bits in_time 48] in_gap in_ready seg_rst_n seg_clk shift_clk core_clk core_rst_n \
    out_valid {*}[bits out_data 256] out_ready]
set previous -1.0
set misplaced {}
foreach name $north {
    lassign [pin_place $name] x y layer
    if {$x eq "" || abs($y - $die_height) > 0.5 || $layer ne $pin_layer_north || $x <= $previous} { lappend misplaced $name }
    if {$x ne ""} { set previous $x }
}
check [expr {[llength $misplaced] == 0}] \
    "[llength $north] north pins on $pin_layer_north, west to east in the hub's order ([llength $misplaced] out of place: [lrange $misplaced 0 4])"

set clocks {}
foreach name {seg_rst_n seg_clk shift_clk core_clk core_rst_n} { lappend clocks [lindex [pin_place $name] 0] }
set middle [expr {([tcl::mathfunc::min {*}$clocks] + [tcl::mathfunc::max {*}$clocks]) / 2}]
check [expr {abs($middle - $die_width / 2) < 5.0}] [format "clock and reset pins centred at x = %.1f um, midline %.1f um" $middle [expr {$die_width / 2}]]

set test [list test_mode scan_en {*}[bits scan_in $scan_chains] {*}[bits scan_out $scan_chains]]
set misplaced {}
foreach name $test {
    lassign [pin_place $name] x y layer
    if {$x eq "" || $x > 0.5 || $layer ne $pin_layer_west} { lappend misplaced $name }
}
check [expr {[llength $misplaced] == 0}] "[llength $test] test pins on the west edge on $pin_layer_west ([llength $misplaced] elsewhere)"

# Chains: each from its scan input through scan flops of one domain to its scan output
proc is_repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# Follow a net through buffers to the scan input or the port that it reaches
proc follow_chain {net port} {
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return port }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[is_repeater $inst]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            }
        }
    }
    return ""
}

if {$placed} {
    set lengths {}
    set domains_of_chain {}
    set on_chain [dict create]
    set broken {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set port "scan_out\[$chain\]"
        set length 0
        set domains {}
        set reached 0
        while {$net ne "NULL" && $length < 100000} {
            set next [follow_chain $net $port]
            if {$next eq "port"} { set reached 1; break }
            if {$next eq ""} break
            incr length
            dict set on_chain [$next getName] $chain
            lappend domains [clock_domain [$next findITerm CLK]]
            set net [[$next findITerm QN] getNet]
        }
        if {!$reached} { lappend broken $chain }
        lappend lengths $length
        lappend domains_of_chain [lsort -unique $domains]
    }
    check [expr {[llength $broken] == 0}] "$scan_chains chains run from scan_in to scan_out (broken: $broken)"
    set mixed {}
    set count [dict create]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set domains [lindex $domains_of_chain $chain]
        if {[llength $domains] != 1 || [lindex $domains 0] eq ""} { lappend mixed $chain } else { dict incr count [lindex $domains 0] }
    }
    check [expr {[llength $mixed] == 0}] "no chain spans two domains (mixed: $mixed)"
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    check [expr {$shortest > 0 && ($longest - $shortest) <= 0.1 * $longest}] "chain lengths $shortest to $longest within 10%"

    set flops [dict create]
    set off {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            dict incr flops [clock_domain [$inst findITerm CLK]]
            if {![dict exists $on_chain [$inst getName]]} { lappend off [$inst getName] }
        } elseif {[string match DFF* $master] && ![on_raw_clock $inst]} {
            lappend off [$inst getName]
        }
    }
    check [expr {[llength $off] == 0}] "every flop off the raw PLL clocks is on a chain ([llength $off] off: [lrange $off 0 3])"
    set total [tcl::mathop::+ {*}[dict values $flops]]
    set fair 1
    dict for {domain chains} $count {
        set share [expr {$scan_chains * [dict get $flops $domain] / double($total)}]
        if {abs($chains - $share) > 1.0} { set fair 0 }
        puts [format "note: %s has %d flops on %d chains, %.1f by its share" $domain [dict get $flops $domain] $chains $share]
    }
    check $fair "chains shared between the domains by flop count"
}

# Routing layers: the flow's range, and no signal wire above it in a routed DEF
check [expr {$signal_layers eq "M2-M7"}] "signal layers $signal_layers"
set high 0
set section ""
set handle [open $::env(LAYOUT_DEF)]
while {[gets $handle line] >= 0} {
    if {[regexp {^(NETS|SPECIALNETS|END) } $line -> word]} { set section $word }
    if {$section eq "NETS" && [regexp {\m(M8|M9)\M} $line]} { incr high }
}
close $handle
check [expr {$high == 0}] "no signal wire on M8 or M9 ($high DEF lines)"

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all passed"
