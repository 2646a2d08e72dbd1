# Hand-off views

# Views of the routed block, committed from `make handoff` (views/README.rst)
[[rebuilt]]
committed = "views/puffbird_cpe.lef"
built = "build/handoff/puffbird_cpe.lef"

[[rebuilt]]
committed = "views/puffbird_cpe_ss.lib"
built = "build/handoff/puffbird_cpe_ss.lib"

[[rebuilt]]
committed = "views/puffbird_cpe_ff.lib"
built = "build/handoff/puffbird_cpe_ff.lib"

[[rebuilt]]
committed = "views/puffbird_cpe_pins.txt"
built = "build/handoff/puffbird_cpe_pins.txt"
