# Routing

source [file join [file dirname [info script]] lib.tcl]

start_stage 5_cts 1
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing

# Repair on the global routes, rerouting only what the repair touched
global_route -start_incremental

repair_design_all -global_routing

# Repair hold, then setup in full on the global routes, then the cells of the paths still failing. From
# the tree stage's placement estimates to these wires the nets of the straddle pool's macros lost up to
# 80 ps (read data into the window's raw register, write data from the window), more than sizing the cells
# of the failing paths alone recovers. Hold goes first because the full setup repair takes itself back
# whole where it finds an end that misses hold, as a scan input of the context did by 10.5 ps here.
repair_hold 3
repair_setup_global 5
repair_setup_routed 3
repair_hold 3
detailed_placement
global_route -end_incremental
check_placement

detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64

# Go on once more from the wires where violations are left, which often closes the last few
if {[detailed_route_num_drvs] > 0} {
    detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_end_iter 64
}
check_antennas -report_file $build/reports/antenna.rpt

# Repair hold once more on the detailed routes' own extraction, moving only new and resized cells and
# rerouting only what the repair touched
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
foreach mode $modes {
    read_sdc -mode $mode $constraints_dir/$mode.sdc
}
set_mode [lindex $modes 0]
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_hold 3
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64
check_antennas -report_file $build/reports/antenna.rpt

save_stage 6_route
