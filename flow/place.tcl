# Placement

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] scan.tcl]

start_stage 3_power

set place_density 0.60

# Place once for the chain order, then stitch
global_placement -density $place_density -skip_io
stitch_scan_chains $scan_chains $build/reports/scan_chains.txt

# Place again with the chains and timing in view
global_placement -density $place_density -timing_driven

# Buffer the ports, then the scan enable tree with the other high fanout nets
buffer_ports -inputs -outputs
repair_design_all -placement
detailed_placement

# Repair setup on the placed wires, so that the placed slack is what the
# tree stage starts from rather than what timing-driven spreading left
estimate_parasitics -placement
repair_timing -setup -setup_margin 5
detailed_placement
check_placement

save_stage 4_place
