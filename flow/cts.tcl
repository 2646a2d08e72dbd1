# Clock trees

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] scan.tcl]

start_stage 4_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build each domain's tree from its OCC output with SLVT buffers
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -max_skew 30

# Size down the root buffer of each gated branch by its fanout. The tree builder roots every net behind a
# clock gate on the root buffer, and most of these nets drive a few leaf buffers, where a BUFx16f only burns
# power. A root that drives many pins, buffers that drive buffers again, or a memory's clock pin keeps its
# size, since a weaker one would make its branch late (a BUFx4 over a branch three levels deep took core_clk
# to 382 ps at SS, and a BUFx4 on the 25 fF clock pin of a record FIFO macro took it to 381.6 ps).
set resized [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "BUFx16f_ASAP7_75t_SL"} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} continue
    set gated 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} { set gated 1 }
    }
    if {!$gated} continue
    set fanout 0
    set deep 0
    foreach pin [[[$inst findITerm Y] getNet] getITerms] {
        if {![$pin isInputSignal]} continue
        incr fanout
        set load [$pin getInst]
        if {[[$load getMaster] isBlock]} { set deep 1 }
        if {![string match BUF* [[$load getMaster] getName]]} continue
        foreach next [[[$load findITerm Y] getNet] getITerms] {
            if {[$next isInputSignal] && [string match BUF* [[[$next getInst] getMaster] getName]]} { set deep 1 }
        }
    }
    if {$deep} continue
    if {$fanout <= 2} {
        set size BUFx4_ASAP7_75t_SL
    } elseif {$fanout <= 4} {
        set size BUFx6f_ASAP7_75t_SL
    } elseif {$fanout <= 8} {
        set size BUFx12f_ASAP7_75t_SL
    } else {
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster $size]
    dict incr resized $size
}
puts "cts: root buffers behind clock gates sized down: $resized"

# Feed both OCC muxes' shift inputs from the root of the shift_clk tree. The tree builder delays shift_clk
# into the OCC of the faster domain tree to balance the two domains, about 50 ps in three buffers, which
# took seg_clk's insertion in shift mode to 392 ps at SS against the 380 ps limit. No chain and no shift path
# of concern crosses the domains, so the two need no balance.
set block [ord::get_db_block]
set shift_root ""
foreach iterm [[[$block findBTerm shift_clk] getNet] getITerms] {
    if {[$iterm isInputSignal] && [repeater_cell [$iterm getInst]]} { set shift_root [[[$iterm getInst] findITerm Y] getNet] }
}
if {$shift_root eq ""} { error "cts: no buffer at the root of shift_clk" }
set muxes {}
foreach inst [$block getInsts] {
    if {[string match u_occ_*.u_mux.u_clkmux_ao [$inst getName]]} { lappend muxes $inst }
}
foreach inst $muxes {
    set pin [$inst findITerm B1]
    set old [$pin getNet]
    if {[$old getName] eq [$shift_root getName]} continue
    $pin disconnect
    $pin connect $shift_root
    puts "cts: [$inst getName] takes shift_clk from [$shift_root getName], [drop_dangling $block [$old getName]] buffers dropped"
}
detailed_placement

# Stitch the chains anew by clock leaf, so that most neighbours in a chain share their clock buffer and need
# no hold buffer between them
stitch_scan_chains $scan_chains $build/reports/scan_chains.txt leaf

# Read the constraints again, so the port budgets count from the built trees
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode $constraints_dir/$mode.sdc
}
set_mode [lindex $modes 0]

repair_design_all -placement

# Repair hold only where it is under the margin (repair_hold)
repair_timing -setup -setup_margin 5
repair_hold 5
detailed_placement
check_placement

save_stage 5_cts
