# Crossings between core_clk and seg_clk

set first_stages [get_cells -hierarchical *u_sync_stage1]

# The PLL clocks are asynchronous and meet only at two-flop synchronizers (Gray pointers, resets, status), so
# every path into a first stage is bounded by one seg_clk period, counted without clock latency.
set_max_delay 640 -ignore_clock_latency -from [get_clocks {core_clk seg_clk}] -to $first_stages
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks {core_clk seg_clk}] -to $first_stages
