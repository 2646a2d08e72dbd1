# Flow library

source [file join [file dirname [info script]] setup.tcl]

set_thread_count $threads

# Repair hold up to a margin. A router hook file may replace this with a repair that leaves alone the ends
# that already meet the margin.
proc repair_hold {margin} {
    global dont_use hold_cells
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $dont_use
}

# Repair setup on a routed or globally routed design. A router hook file may confine it to the cells of the
# failing paths.
proc repair_setup_routed {margin} {
    repair_timing -setup -setup_margin $margin
}

# Repair setup in full on the global routes. A router hook file may keep the placed cells and the clock tree
# where they are.
proc repair_setup_global {margin} {
    repair_timing -setup -setup_margin $margin
}
if {[info exists ::env(LAYOUT_HOOKS_FILE)] && $::env(LAYOUT_HOOKS_FILE) ne ""} {
    source $::env(LAYOUT_HOOKS_FILE)
}

# Read the libraries of one corner, macros last
proc corner_libraries {corner} {
    global platform corner_tag flavors macro_masters
    set tag $corner_tag($corner)
    set files {}
    foreach flavor $flavors {
        lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
        lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
        lappend files $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz
        lappend files $platform/lib/NLDM/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz
        lappend files $platform/lib/NLDM/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz
    }
    foreach master $macro_masters {
        lappend files $platform/lib/NLDM/$master.lib
    }
    return $files
}

proc read_physical {} {
    global tech_lef cell_lefs macro_masters platform
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach master $macro_masters { read_lef $platform/lef/$master.lef }
}

proc read_timing_libraries {} {
    global corners
    set seen {}
    foreach corner $corners {
        foreach file [corner_libraries $corner] {
            if {$file ni $seen} {
                read_liberty $file
                lappend seen $file
            }
        }
    }
}

# Read every mode's constraints and make a scene per mode and corner
proc read_modes {} {
    global modes corners constraints_dir
    foreach mode $modes {
        read_sdc -mode $mode $constraints_dir/$mode.sdc
    }
    foreach mode $modes {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
        }
    }
    set_mode [lindex $modes 0]
}

# Set wire values for estimates. Extraction takes the rules file by name, because naming it here would make
# the estimates learn from routed nets that a placement does not have.
proc set_wires {} {
    global platform clock_layers
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layers [split $clock_layers -]
}

proc start_netlist {netlist} {
    global design_top dont_use
    read_physical
    read_timing_libraries
    read_verilog $netlist
    link_design $design_top
    set_dont_use $dont_use
    set_wires
}

proc start_stage {stage {tree_built 0}} {
    global build dont_use
    set ::clock_tree_built $tree_built
    read_timing_libraries
    read_db $build/$stage.odb
    set_dont_use $dont_use
    read_modes
    set_wires
}

# Repair slew and load with the scan enable timed as a signal, then restore the modes. Under case analysis
# its nets get no wire estimate, so a leaf inverter was left driving eight SE pins 42 um away (0.41 ns of
# slew at SS).
proc repair_design_all {estimate} {
    global modes constraints_dir
    foreach mode $modes {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    set_mode [lindex $modes 0]
    estimate_parasitics $estimate
    repair_design -slew_margin 10 -cap_margin 10 -case_ports
    foreach mode $modes {
        read_sdc -mode $mode $constraints_dir/$mode.sdc
    }
    set_mode [lindex $modes 0]
    estimate_parasitics $estimate
}

# Fill the rows in every flavor, then tie the new cells to the supplies
proc place_fillers {} {
    set fillers {}
    foreach flavor {R L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fillers ${cell}_ASAP7_75t_$flavor
        }
    }
    filler_placement $fillers
    global_connect
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
    write_verilog $build/$stage.v
    report_hold_buffers $stage
}

# Count the cells that hold repair added, the chains they form and the chains that end at a scan input
proc report_hold_buffers {stage} {
    global build
    set buffers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} { dict set buffers [$inst getName] $inst }
    }
    set chains 0
    set at_scan 0
    dict for {name inst} $buffers {
        set input [[$inst findITerm A] getNet]
        set head 1
        if {$input ne "NULL"} {
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal] && [dict exists $buffers [[$iterm getInst] getName]]} { set head 0 }
            }
        }
        if {!$head} continue
        incr chains
        set pending [list $inst]
        set scan 0
        while {[llength $pending]} {
            set net [[[lindex $pending end] findITerm Y] getNet]
            set pending [lrange $pending 0 end-1]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[dict exists $buffers [[$iterm getInst] getName]]} {
                    lappend pending [$iterm getInst]
                } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                    set scan 1
                }
            }
        }
        incr at_scan $scan
    }
    file mkdir $build/reports
    set out [open $build/reports/$stage.hold_buffers w]
    puts $out "hold_buffers [dict size $buffers]"
    puts $out "chains $chains"
    puts $out "chains_at_scan_input $at_scan"
    close $out
    puts "hold buffers: [dict size $buffers] in $chains chains, $at_scan of them end at a scan input"
}

# Worst and total slack of the paths that one clock captures
proc clock_slack {clock scene side} {
    set ends [find_timing_paths -path_group $clock -scenes $scene -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst ""
    set total 0.0
    foreach end $ends {
        set slack [get_property $end slack]
        set total [expr {$total + $slack}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} {
        set paths [find_timing_paths -path_group $clock -scenes $scene -path_delay $side]
        set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "-"}]
    }
    return [list $worst $total [llength $ends]]
}

# Write worst slack per clock, mode and corner, and the late ends by unit
proc report_slack {stage} {
    global build modes corners
    file mkdir $build/reports
    set out [open $build/reports/$stage.slack w]
    puts $out [format "%-8s %-6s %-10s %10s %12s %6s %10s %12s %6s" \
        mode corner clock setup_wns setup_tns ends hold_wns hold_tns ends]
    foreach mode $modes {
        foreach corner $corners {
            set scene ${mode}_$corner
            set_scene $scene
            foreach clock [lsort [lmap c [all_clocks] { get_name $c }]] {
                lassign [clock_slack $clock $scene max] setup setup_total setup_ends
                lassign [clock_slack $clock $scene min] hold hold_total hold_ends
                puts $out [format "%-8s %-6s %-10s %10s %12.1f %6d %10s %12.1f %6d" $mode $corner $clock \
                    $setup $setup_total $setup_ends $hold $hold_total $hold_ends]
            }
        }
    }
    close $out
    set_mode [lindex $modes 0]
    puts [read [set handle [open $build/reports/$stage.slack]]][close $handle]
}

# Count the late ends of one scene by unit, the first two levels of their names
proc report_units {stage scene} {
    global build
    set count [dict create]
    set worst [dict create]
    foreach end [find_timing_paths -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set name [get_full_name [get_property $end endpoint]]
        set unit [join [lrange [split $name .] 0 1] .]
        if {[llength [split $name .]] < 3} { set unit [lindex [split $name .] 0] }
        regsub {\[.*} $unit {} unit
        dict incr count $unit
        set slack [get_property $end slack]
        if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} { dict set worst $unit $slack }
    }
    set out [open $build/reports/$stage.$scene.units w]
    puts $out [format "%-40s %6s %10s" unit ends worst]
    set rows [lmap unit [dict keys $worst] { list $unit [dict get $worst $unit] }]
    foreach row [lsort -real -index 1 $rows] {
        lassign $row unit slack
        puts $out [format "%-40s %6d %10.1f" $unit [dict get $count $unit] $slack]
    }
    close $out
}
