# At-speed capture

# Let the OCCs pass their programmed PLL pulses
set_case_analysis 1 [get_ports test_mode]
# Keep every scan flop on its functional input
set_case_analysis 0 [get_ports scan_en]

set here [file dirname [info script]]
source [file join $here pll_clocks.sdc]
source [file join $here environment.sdc]
source [file join $here crossings.sdc]
source [file join $here interfaces.sdc]
source [file join $here scan_ports_idle.sdc]
