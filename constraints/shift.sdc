# Scan shift

# Select shift_clk in both OCCs
set_case_analysis 1 [get_ports test_mode]
# Keep every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]

create_clock -name shift_clk -period 10000 [get_ports shift_clk]
set_clock_uncertainty -setup 300 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# The OCC counters keep running on the PLL clocks while the chains shift
set here [file dirname [info script]]
source [file join $here pll_clocks.sdc]
source [file join $here environment.sdc]

# The pulse count shifts on shift_clk, but the OCC counter reads it only after scan_en has fallen and 16 PLL
# cycles have passed, so the count is static when used. Bound it like the other crossings.
set_max_delay 640 -ignore_clock_latency -from [get_clocks shift_clk] -to [get_clocks {core_clk seg_clk}]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks shift_clk] -to [get_clocks {core_clk seg_clk}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]

# Scan ports
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Data ports
# In shift the hub holds the ingress inputs and ignores the outputs, and no budget applies to them. Both are
# bounded like asynchronous ports rather than left open.
set data_inputs [get_ports {in_valid in_data* in_conn* in_seq* in_bytes* in_time* in_gap out_ready}]
set data_outputs [get_ports {in_ready out_valid out_data*}]
set_max_delay 640 -ignore_clock_latency -from $data_inputs
set_max_delay 640 -ignore_clock_latency -to $data_outputs
# Hold has no meaning on a port that the hub holds still in this mode.
set_false_path -hold -from $data_inputs
# Hold has no meaning on a port that nothing samples in this mode.
set_false_path -hold -to $data_outputs
