# Timing model against flat timing

# Usage: CORNER=ss|ff SIDE=flat|model HANDOFF_DIR=DIR REPORT=FILE openroad -exit scripts/compare_model.tcl

source [file join [file dirname [info script]] .. flow lib.tcl]

set corner $::env(CORNER)
set side $::env(SIDE)
set handoff $::env(HANDOFF_DIR)
set report $::env(REPORT)

# One port path of each interface, with the checks that apply to it
set probes {
    in_data[0]  input  ingress
    in_conn[10] input  configuration
    in_ready    output ingress
    out_ready   input  egress
    out_data[0] output egress
    seg_rst_n   input  reset
    core_rst_n  input  reset
}

# Write a top that holds the block as one cell, with the block's own ports
proc model_top {netlist top} {
    global design_top
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $text]
    set ports {}
    set connections {}
    set lines {}
    foreach {line direction range name} $declarations {
        lappend ports $name
        lappend lines "    $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    set handle [open $top w]
    puts $handle "module ${design_top}_top ([join $ports {, }]);"
    puts $handle [join $lines \n]
    puts $handle "    $design_top u_block ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    return [llength $ports]
}

# Read either the routed netlist with its parasitics, or the model under a top of its own
if {$side eq "flat"} {
    read_physical
    foreach file [corner_libraries $corner] { read_liberty $file }
    read_verilog $handoff/$design_top.v
    link_design $design_top
    read_spef [expr {[info exists ::env(FLAT_SPEF)] ? $::env(FLAT_SPEF) : "$handoff/${design_top}_$corner.spef"}]
} else {
    read_lef $tech_lef
    read_lef $handoff/$design_top.lef
    read_liberty $handoff/${design_top}_$corner.lib
    set top [file rootname $report].top.v
    puts "compare: [model_top $handoff/$design_top.v $top] ports"
    read_verilog $top
    link_design ${design_top}_top
}

# Budgets count from the clock edge at the port on both sides, since the model has no registers to count from.
# The model's checks hold the block's derates and its delays do not, so its top derates the block's delays as it
# does any cell's. Its clocks are propagated, or the model's clock tree arcs would be left out.
set ::clock_tree_built 0
set sdc $handoff/constraints/model
if {$side eq "flat"} {
    read_sdc $sdc/func.sdc
    # OpenSTA passes no rising edge through a clock gate whose enable is held high, and test_mode = 0 holds the OCC
    # gates open. Free the pin, as the clock tree check does. shift_clk has no clock in this mode, so the OCC muxes
    # still pass only the PLL clocks.
    unset_case_analysis [get_ports test_mode]
    set_propagated_clock [all_clocks]
} else {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    source $sdc/pll_clocks.sdc
    source $sdc/interfaces.sdc
    set_load 4 [all_outputs]
    set_max_delay 640 -from [get_ports {core_rst_n seg_rst_n}]
    set_false_path -hold -from [get_ports {core_rst_n seg_rst_n}]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_propagated_clock [all_clocks]
}

# Worst slack of each probe, late and early
set out [open $report w]
foreach {port direction interface} $probes {
    foreach delay {max min} {
        set where [expr {$direction eq "input" ? "-from" : "-to"}]
        set paths [find_timing_paths $where [get_ports $port] -path_delay $delay -group_path_count 1]
        if {[llength $paths]} {
            set path [lindex $paths 0]
            set slack [format %.1f [get_property $path slack]]
            set end [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
        } else {
            set slack -
            set end -
        }
        puts $out [format "%-12s %-13s %-4s %-3s %8s %s" $port $interface $corner $delay $slack $end]
    }
}
close $out
puts [read [set handle [open $report]]][close $handle]
