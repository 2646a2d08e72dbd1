# Crossings between core_clk and seg_clk

# Sort the synchronizers' first stages by the clock that captures them
set core_stages {}
set seg_stages {}
foreach pll_clock {core_clk seg_clk} {
    set names [lmap pll_register [all_registers -clock $pll_clock] { get_full_name $pll_register }]
    foreach first_stage [get_cells -hierarchical *u_sync_stage1] {
        if {[get_full_name $first_stage] in $names} {
            if {$pll_clock eq "core_clk"} { lappend core_stages $first_stage } else { lappend seg_stages $first_stage }
        }
    }
}

# The PLL clocks are asynchronous and meet only at two-flop synchronizers (Gray pointers, resets, status), so
# every path from the other clock into a first stage is bounded by one seg_clk period, counted without clock
# latency.
set_max_delay 640 -ignore_clock_latency -from [get_clocks seg_clk] -to $core_stages
# The same bound holds in the other direction.
set_max_delay 640 -ignore_clock_latency -from [get_clocks core_clk] -to $seg_stages
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks seg_clk] -to $core_stages
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to $seg_stages
