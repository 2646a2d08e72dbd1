# Scan ports outside shift

# Outside shift the tester holds scan_in still and ignores scan_out, and no budget applies to them. Each is
# bounded like the other asynchronous ports instead of being left open.
set_max_delay 640 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 640 -ignore_clock_latency -to [get_ports scan_out*]
# Hold has no meaning on a port that the tester holds still.
set_false_path -hold -from [get_ports scan_in*]
# Hold has no meaning on a port that nothing samples in this mode.
set_false_path -hold -to [get_ports scan_out*]
