# PLL clocks

create_clock -name core_clk -period 677.9 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name seg_clk -period 640 [get_ports seg_clk]
set_clock_uncertainty -setup 19 [get_clocks seg_clk]
set_clock_uncertainty -hold 8 [get_clocks seg_clk]
