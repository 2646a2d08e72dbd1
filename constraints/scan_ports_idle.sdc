# Scan ports outside shift

# Find the PLL clock of the chain behind one scan port; none before the chains are stitched
proc chain_clock {port} {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -flat -endpoints_only]
    } else {
        set pins [get_fanin -to $port -flat -startpoints_only]
    }
    set flops [get_cells -of_objects $pins]
    foreach clock {core_clk seg_clk} {
        set names [lmap register [all_registers -clock $clock] { get_full_name $register }]
        foreach flop $flops {
            if {[get_full_name $flop] in $names} { return $clock }
        }
    }
    return ""
}

# Outside shift the tester holds scan_in and ignores scan_out. Each port is timed against its chain's clock
# with a token 50 ps outside, only to leave no endpoint open.
foreach port [get_ports {scan_in* scan_out*}] {
    set clock [chain_clock $port]
    if {$clock eq ""} continue
    set outside [at_mean_arrival $clock]
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$outside -max 50 $port
        set_input_delay {*}$outside -min 0 $port
    } else {
        set_output_delay {*}$outside -max 50 $port
        set_output_delay {*}$outside -min 0 $port
    }
}
