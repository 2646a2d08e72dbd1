# Hand-off views and planted faults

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

[[rebuilt]]
committed = "views/puffbird_cpe_shift_ss.lib"
built = "build/handoff/puffbird_cpe_shift_ss.lib"

[[rebuilt]]
committed = "views/puffbird_cpe_shift_ff.lib"
built = "build/handoff/puffbird_cpe_shift_ff.lib"

[[rebuilt]]
committed = "views/puffbird_cpe_capture_ss.lib"
built = "build/handoff/puffbird_cpe_capture_ss.lib"

[[rebuilt]]
committed = "views/puffbird_cpe_capture_ff.lib"
built = "build/handoff/puffbird_cpe_capture_ff.lib"

# Spare cells: name, master, domain and place, from the layout
[[rebuilt]]
committed = "views/puffbird_cpe_spares.tsv"
built = "build/handoff/puffbird_cpe_spares.tsv"

# The project's own checks, each on its planted fault. $stage is the judged layout of signoff/puffbird_cpe.toml.
# The layout checks run make with -o on the stage databases, so that make takes the copied layout as built and
# never starts the flow in the copy.

[[fault]]
name = "floorplan_pins_swapped"
build = "sh tests/faults/plant_layout.sh floorplan_moved build/flow/2_floorplan.def"
command = "make -o build/flow/2_floorplan.odb -o build/flow/4_place.odb THREADS=4 check-floorplan"
says = "FAIL 619 north pins"
needs = ["build/flow/2_floorplan.def", "build/flow/4_place.def"]

[[fault]]
name = "clock_late_leaf"
build = "sh tests/faults/plant_layout.sh clock_late_leaf build/flow/$stage.def"
command = "mkdir -p build/flow/logs && make -o build/flow/$stage.odb THREADS=4 check-clocks"
says = "FAIL"
needs = ["build/flow/$stage.def", "build/flow/$stage.spef"]
release = true

[[fault]]
name = "slvt_everywhere"
build = "sh tests/faults/plant_layout.sh slvt_everywhere build/flow/$stage.def"
command = "make -o build/flow/$stage.odb check-slvt"
says = "FAIL SLVT"
needs = ["build/flow/$stage.def"]

[[fault]]
name = "scan_enable_slow"
build = "sh tests/faults/plant_layout.sh scan_enable_slow build/flow/$stage.def"
command = "make -o build/flow/$stage.odb THREADS=4 check-scan-enable"
says = "FAIL scan_en reaches"
needs = ["build/flow/$stage.def", "build/flow/$stage.spef"]
release = true

[[fault]]
name = "missing_reset"
patch = "tests/faults/missing_reset.patch"
command = "bash tests/reset/run.sh"
says = "out_data in all 19 offers: FAIL"

[[fault]]
name = "occ_test_enable"
patch = "tests/faults/occ_test_enable.patch"
command = "bash tests/occ/run.sh"
says = "window 0, counts 0 and 0: 2 and 2 pulses"

[[fault]]
name = "scan_chain_cut"
build = "sh tests/faults/cut_chain.sh"
command = "bash tests/scan/run.sh"
says = "the pattern never came out"
needs = ["build/flow/4_place.v", "build/flow/reports/scan_chains.txt"]

[[fault]]
name = "occ_gate_always_enabled"
build = "sh tests/faults/occ_gate_enable.sh build/flow/$stage.v"
command = "ROUTED_NETLIST=build/flow/$stage.v LAYOUT_DEF=build/flow/$stage.def SPEF_SS=build/flow/$stage.spef SPEF_FF=build/flow/$stage.spef bash tests/occ_gate/run.sh"
says = "stray edges: FAIL"
needs = ["build/flow/$stage.v", "build/flow/$stage.def", "build/flow/$stage.spef"]
release = true

[[fault]]
name = "abstract_pins_swapped"
build = "python3 tests/cases/abstract_swapped.py build/handoff/puffbird_cpe.lef build/handoff/puffbird_cpe.lef"
command = "python3 scripts/check_abstract.py build/handoff/puffbird_cpe.lef"
says = "FAIL 619 north pins"
needs = ["build/handoff/puffbird_cpe.lef"]
