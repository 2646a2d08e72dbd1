# Scan ports outside shift

# Note the PLL clock of every register
foreach clock {core_clk seg_clk} {
    foreach register [all_registers -clock $clock] {
        set clock_of([get_full_name $register]) $clock
    }
}

# Outside shift the tester holds scan_in and ignores scan_out. Each port is timed against the clock of the
# chain behind it with a token 50 ps outside, only to leave no endpoint open. Ports of unstitched chains
# reach no register and are left alone.
foreach port [get_ports {scan_in* scan_out*}] {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -flat -endpoints_only]
    } else {
        set pins [get_fanin -to $port -flat -startpoints_only]
    }
    set clock ""
    foreach flop [get_cells -of_objects $pins] {
        if {[info exists clock_of([get_full_name $flop])]} { set clock $clock_of([get_full_name $flop]) }
    }
    if {$clock eq ""} continue
    if {![info exists outside_of($clock)]} { set outside_of($clock) [at_mean_arrival $clock] }
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$outside_of($clock) -max 50 $port
        set_input_delay {*}$outside_of($clock) -min 0 $port
    } else {
        set_output_delay {*}$outside_of($clock) -max 50 $port
        set_output_delay {*}$outside_of($clock) -min 0 $port
    }
}
