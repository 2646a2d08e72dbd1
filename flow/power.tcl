# Power grid

source [file join [file dirname [info script]] lib.tcl]

read_physical
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Join every cell and macro to the two supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 down to the rails, M6 and M7 across, and M8 and M9 as a mesh under the bumps.
# A single M9 strap a rail in each 50 um bump cell drops about 20 mV along its own length at this block's
# power density, and the deck allows no M8 or M9 wire over 2 um wide, so both layers carry straps of
# 1.8 um, a VDD and a VSS strap in every 6.25 um, eight of each rail a bump pitch.
set bump_pitch 50.0
set mesh_pitch [expr {$bump_pitch / 8}]
set mesh_width 1.8
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0 \
    -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 and M8 to M9 cuts apart, because pdngen's default arrays break the via spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cross each macro's M4 supply straps with M5 every 2.16 um a rail: a 64x64 register file is only 8.4 um
# wide, and with the core's 5.4 um pitch its straps met one VDD strap each (7.8% drop at the FIFO)
define_pdn_grid -name macros -macro -default -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# List the bump points, a VDD and a VSS bump in every 50 um cell: each lands on the crossing of an M9 and
# an M8 strap of its own rail, where the via array joins the two layers: on the M9 strap nearest to the
# cell's quarter (VDD) or three-quarter (VSS) point across, and the M8 strap nearest to the cell's middle
# in height. A point between two straps of its rail would feed the mesh through one length of M9 alone.
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
# Centre lines of a rail's straps on one layer: x of the upright M9 straps, y of the level M8 straps
proc strap_centres {block net_name layer axis} {
    set dbu [$block getDbUnitsPerMicron]
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {$axis eq "x"} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            } else {
                lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
        }
    }
    return [lsort -real -unique $centres]
}
proc nearest {values target} {
    set best [lindex $values 0]
    foreach value $values {
        if {abs($value - $target) < abs($best - $target)} { set best $value }
    }
    return $best
}
file mkdir $build/reports
set out [open $build/reports/bumps.txt w]
foreach net {VDD VSS} share {0.25 0.75} {
    set columns [strap_centres $block $net M9 x]
    set rows [strap_centres $block $net M8 y]
    if {[llength $columns] == 0 || [llength $rows] == 0} { error "power: no M9 or M8 strap on $net" }
    for {set cell_x $x0} {$cell_x + $bump_pitch * $share < $x1} {set cell_x [expr {$cell_x + $bump_pitch}]} {
        set x [nearest $columns [expr {$cell_x + $bump_pitch * $share}]]
        for {set cell_y [expr {$y0 + $bump_pitch / 2}]} {$cell_y < $y1} {set cell_y [expr {$cell_y + $bump_pitch}]} {
            puts $out [format "%s M9 %.3f %.3f" $net $x [nearest $rows $cell_y]]
        }
    }
}
close $out

save_stage 3_power
