# Scan ports outside shift

# Note the PLL clock of every register
foreach pll_clock {core_clk seg_clk} {
    foreach pll_register [all_registers -clock $pll_clock] {
        set clock_of_register([get_full_name $pll_register]) $pll_clock
    }
}

# Outside shift the tester holds scan_in and ignores scan_out. Each port is timed against the clock of the
# chain behind it with a token 50 ps outside, only to leave no endpoint open. Ports of unstitched chains
# reach no register and are left alone.
foreach scan_port [get_ports {scan_in* scan_out*}] {
    if {[get_property $scan_port direction] eq "input"} {
        set chain_pins [get_fanout -from $scan_port -flat -endpoints_only]
    } else {
        set chain_pins [get_fanin -to $scan_port -flat -startpoints_only]
    }
    set chain_clock ""
    foreach chain_flop [get_cells -of_objects $chain_pins] {
        if {[info exists clock_of_register([get_full_name $chain_flop])]} {
            set chain_clock $clock_of_register([get_full_name $chain_flop])
        }
    }
    if {$chain_clock eq ""} continue
    if {![info exists chain_outside($chain_clock)]} { set chain_outside($chain_clock) [at_mean_arrival $chain_clock] }
    if {[get_property $scan_port direction] eq "input"} {
        set_input_delay {*}$chain_outside($chain_clock) -max 50 $scan_port
        set_input_delay {*}$chain_outside($chain_clock) -min 0 $scan_port
    } else {
        set_output_delay {*}$chain_outside($chain_clock) -max 50 $scan_port
        set_output_delay {*}$chain_outside($chain_clock) -min 0 $scan_port
    }
}
