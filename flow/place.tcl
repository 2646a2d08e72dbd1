# Placement

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] scan.tcl]

start_stage 3_power
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set place_density 0.60

# Place once for the domains' areas and the chain order
global_placement -density $place_density -skip_io

# Spare cells, a group on each point of a grid over each clock domain's flops. Logic spares are fixed and
# dont_touch, so that repair, the tree, the ECO and fill keep them. The spare flop is fixed but may not be
# dont_touch, because the tree builder stops on a dont_touch sink; it hangs on its domain's clock behind the
# OCC and joins a chain of that domain.
set spare_kinds {
    tie TIELOx1 inv INVx1 nand2 NAND2x1 nor2 NOR2x1 aoi22 AOI22x1 oai22 OAI22x1 ao22 AO22x1 buf BUFx2 flop SDFHx1
}
set spare_share 0.005

# Find each domain's area from its flops: a tile of 10 um belongs to the domain with the most flops in it.
# Spares that stood among another domain's flops, on a grid over each domain's whole outline, took branches of
# their own in the tree, about ten buffers each to balance.
set tile 10.0
set tally [dict create]
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![string match TAPCELL* [[$inst getMaster] getName]]} { incr cells }
    if {![is_scan_flop $inst]} continue
    set occ [clock_domain [$inst findITerm CLK]]
    if {$occ eq ""} continue
    lassign [$inst getLocation] x y
    dict incr tally [list [expr {int($x / $dbu / $tile)}] [expr {int($y / $dbu / $tile)}] $occ]
}
set owner [dict create]
set most [dict create]
dict for {key count} $tally {
    lassign $key column row occ
    if {$count < 4} continue
    if {![dict exists $most "$column $row"] || $count > [dict get $most "$column $row"]} {
        dict set most "$column $row" $count
        dict set owner "$column $row" $occ
    }
}

# Lay one regular grid over the core and give each point to the domain that owns its tile; the pitch is set
# for about half a percent of the cells in spares
set kinds_per_group [expr {[llength $spare_kinds] / 2 - 1}]
set groups_wanted [expr {round($spare_share * $cells / $kinds_per_group)}]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]
proc grid_points {pitch} {
    global core_box owner tile
    lassign $core_box x0 y0 x1 y1
    set points {}
    for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
        for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
            set key "[expr {int($x / $tile)}] [expr {int($y / $tile)}]"
            if {[dict exists $owner $key]} { lappend points [list [dict get $owner $key] $x $y] }
        }
    }
    return $points
}
set start [expr {sqrt([dict size $owner] * $tile * $tile / $groups_wanted)}]
set points {}
for {set step -20} {$step <= 20} {incr step} {
    set trial [grid_points [expr {$start * (1 + $step / 100.0)}]]
    if {$points eq "" || abs([llength $trial] - $groups_wanted) < abs([llength $points] - $groups_wanted)} {
        set points $trial
        set pitch [expr {$start * (1 + $step / 100.0)}]
    }
}
puts [format "spares: %d groups wanted, %d grid points at a pitch of %.1f um" $groups_wanted [llength $points] $pitch]

# Note what a group may not cover in each row: fixed cells, macros and the keep-outs in front of macro pins
set row_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set taken [dict create]
set boxes [lmap blockage [$block getBlockages] { $blockage getBBox }]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
        lappend boxes [$inst getBBox]
    }
}
foreach box $boxes {
    set first [expr {max(0, ([$box yMin] - $row_bottom) / $row_height)}]
    set last [expr {([$box yMax] - 1 - $row_bottom) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend taken [expr {$row_bottom + $index * $row_height}] [list [$box xMin] [$box xMax]]
    }
}

# Return the nearest free run of a row for a group, as row and x, searching outward from a point
proc free_spot {x y width} {
    global block dbu taken
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {
        set box [$row getBBox]
        list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row
    }]]
    # Search the 200 nearest rows within 400 sites first, then every row end to end, for a point whose
    # neighbourhood macros and their keep-outs fill
    foreach {last steps} {199 400 end 100000} {
        foreach entry [lrange $rows 0 $last] {
            set row [lindex $entry 1]
            set box [$row getBBox]
            set site [$row getSpacing]
            set busy [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
            set start [expr {[$box xMin] + round(($x - $width / 2 - [$box xMin]) / double($site)) * $site}]
            set reach [expr {min($steps, ([$box xMax] - [$box xMin]) / $site + 1)}]
            for {set step 0} {$step < $reach} {incr step} {
                foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                    set right [expr {$left + $width}]
                    if {$left < [$box xMin] || $right > [$box xMax]} continue
                    set clear 1
                    foreach span $busy {
                        if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
                            set clear 0
                            break
                        }
                    }
                    if {$clear} { return [list $row $left] }
                }
            }
        }
        puts "spares: no room within 200 rows and 400 sites of ($x, $y), searching every row"
    }
    error "spares: no room near ($x, $y)"
}

# Place the groups, tie their inputs low and hook the flops to clock and scan enable
set scan_enable [port_net $block scan_en]
set width 0
foreach {kind master} $spare_kinds {
    incr width [[[ord::get_db] findMaster ${master}_ASAP7_75t_R] getWidth]
}
set grid [open $build/reports/spares.tsv w]
puts $grid "name\tmaster\tdomain\tx_um\ty_um"
set placed [dict create]
foreach occ [lsort -unique [lmap point $points { lindex $point 0 }]] {
    set domain [regsub {^u_occ_} $occ {}]

    # The domain's functional clock is the net behind its OCC's clock mux
    set clock ""
    foreach inst [$block getInsts] {
        if {![string match ${occ}.u_mux.* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                && [llength [[$iterm getNet] getITerms]] > [expr {$clock eq "" ? 0 : [llength [$clock getITerms]]}]} {
                set clock [$iterm getNet]
            }
        }
    }
    if {$clock eq ""} { error "spares: no clock net behind $occ" }

    set group 0
    foreach point $points {
        lassign $point where x y
        if {$where ne $occ} continue
        lassign [free_spot $x $y $width] row left
        set bottom [[$row getBBox] yMin]
        dict lappend taken $bottom [list $left [expr {$left + $width}]]
        set low [odb::dbNet_create $block spare_${domain}_${group}_low]
        foreach {kind master} $spare_kinds {
            set name spare_${domain}_${group}_$kind
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_R] $name]
            $inst setOrient [$row getOrient]
            $inst setLocation $left $bottom
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                switch [[$iterm getMTerm] getName] {
                    CLK { $iterm connect $clock }
                    SE { $iterm connect $scan_enable }
                    SI { }
                    default { $iterm connect $low }
                }
            }
            if {$kind eq "tie"} { [$inst findITerm L] connect $low }
            if {$kind ne "flop"} { $inst setDoNotTouch 1 }
            puts $grid [format "%s\t%s\t%s\t%.3f\t%.3f" $name ${master}_ASAP7_75t_R $domain \
                [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]
            dict incr placed $kind
            set left [expr {$left + [[$inst getMaster] getWidth]}]
        }
        $low setDoNotTouch 1
        incr group
    }
    puts "spares: $group groups over $domain"
}
close $grid
global_connect
puts "spares: [dict get $placed flop] groups, [join [lmap {kind count} $placed { string cat $kind " " $count }] {, }]"

# Stitch the chains by location
stitch_scan_chains $scan_chains $build/reports/scan_chains.txt

# Place again with the chains and timing in view
global_placement -density $place_density -timing_driven

# Buffer the ports, then the scan enable tree with the other high fanout nets
buffer_ports -inputs -outputs
repair_design_all -placement
detailed_placement

# Repair setup on the placed wires, so that the placed slack is what the
# tree stage starts from rather than what timing-driven spreading left
estimate_parasitics -placement
repair_timing -setup -setup_margin 5
detailed_placement
check_placement

save_stage 4_place
