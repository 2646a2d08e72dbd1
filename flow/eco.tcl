# Timing ECO on the routed block

source [file join [file dirname [info script]] lib.tcl]

# Repair against sign-off's own parasitics, the file of each corner in every mode
start_stage 6_final 1
foreach corner $corners {
    set spef [file join $::env(SIGNOFF_PARASITICS) $corner_tag($corner).spef]
    if {![file exists $spef]} { error "eco: no $spef" }
    foreach mode $modes {
        read_spef -corner ${mode}_$corner $spef
    }
}

# Read the constraints again on these parasitics: the port budgets take their reference pins from the clock
# arrivals, and picked on the flow's own wires they let a scan input end of 2.2 ps of hold at FF pass as
# over 8 ps
foreach mode $modes {
    read_sdc -mode $mode $constraints_dir/$mode.sdc
}
set_mode [lindex $modes 0]
set_routing_layers -signal $signal_layers -clock $clock_layers
remove_fillers

# Move the scan flops at either end of the paths under the setup margin (up to eight an end) to SLVT, in
# every mode at SS. Repair leaves the scan flops alone (they are dont_use), and an RVT SDFHx1 at the head
# of a failing path took 106 ps from clock to output. The flavors share footprint and pins, so no cell or
# wire moves.
set slow_flops [dict create]
foreach scene {func_ss capture_ss shift_ss} {
    foreach path [find_timing_paths -scenes $scene -group_path_count 20000 -endpoint_path_count 8 -slack_max 12] {
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set inst [[ord::get_db_block] findInst [get_full_name $cell]]
            if {$inst eq "NULL"} continue
            if {[regexp {^(SDFH\w+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} {
                dict set slow_flops [$inst getName] $base
            }
        }
    }
}
dict for {name base} $slow_flops {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}
puts "eco: [dict size $slow_flops] scan flops on paths under the setup margin moved to SLVT"

# Note each cell's master, so that only new and resized cells move
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair hold only at the ends under the margin (repair_hold). A plain hold repair pads every end that meets
# the margin narrowly: on the release layout it found 3 ends under 8 ps and added 1,806 buffers, nearly all
# at ends that had 10 to 21 ps of hold slack already.
global_route -start_incremental
repair_setup_routed 12

# Repair slew and load after the setup repair, whose new buffer trees can leave a weak driver on many pins
# (an INVx1 on ten inverters read 0.33 ns of slew at SS against 0.32)
repair_design -slew_margin 10 -cap_margin 10

# Move SLVT logic cells back to LVT, those with the most setup slack first, until SLVT holds at most 31.8%
# of the cells (the limit is 32%). The setup repair of the lane logic took the share to 32.6% on the layout
# of 6f7e435 and to 36.2% on that of ffec72a, where the cells with 80 ps of slack were too few. Each cell's
# slack is read again just before its swap, because cells on one path add their delays: swapped in rounds
# on the slacks of the round's start, an all-LVT counter path of ffec72a missed by 33.8 ps at sign-off.
# Clock tree cells keep their flavor, and a swap needs no new placement or wire.
proc slvt_census {} {
    set cells {}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || [[$inst getMaster] isBlock]} continue
        incr count
        if {[regexp {^\w+_ASAP7_75t_SL$} $master]} { lappend cells $inst }
    }
    return [list $count $cells]
}

proc setup_slack {name} {
    global modes
    set slack 1e9
    set inst [[ord::get_db_block] findInst $name]
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal]} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} { return "" }
        foreach mode $modes {
            set_mode $mode
            set pin_slack [get_property [get_pins $name/[[$pin getMTerm] getName]] slack_max]
            if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
        }
    }
    return $slack
}

set slack_floor 45
lassign [slvt_census] cell_count slvt_cells
set slvt_before [llength $slvt_cells]
set excess [expr {$slvt_before - int(0.318 * $cell_count)}]
set spare {}
foreach inst $slvt_cells {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] || [string match clk* [$inst getName]]} continue
    regexp {^(\w+)_ASAP7_75t_SL$} [$master getName] -> base
    if {[[ord::get_db] findMaster ${base}_ASAP7_75t_L] eq "NULL"} continue
    set slack [setup_slack [$inst getName]]
    if {$slack eq "" || $slack < $slack_floor} continue
    lappend spare [list $slack [$inst getName] $base]
}
set moved 0
set skipped 0
foreach entry [lsort -real -decreasing -index 0 $spare] {
    if {$moved >= $excess} break
    lassign $entry slack name base
    set slack [setup_slack $name]
    if {$slack eq "" || $slack < $slack_floor} {
        incr skipped
        continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */${base}_ASAP7_75t_L] 0]
    incr moved
}
set_mode [lindex $modes 0]
lassign [slvt_census] cell_count slvt_cells
puts "eco: $moved SLVT cells with $slack_floor ps or more of setup slack moved to LVT, $skipped passed over\
    as their slack fell, SLVT $slvt_before of $cell_count cells before, [llength $slvt_cells] after"

repair_hold 8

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

detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64
place_fillers
check_placement

# Write the layout before extraction, which drops the router's patches
save_stage 7_eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco.spef
