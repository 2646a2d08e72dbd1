# Derates, drivers, loads and resets

# Apply 5% on-chip variation to cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they take 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drive every input from the neighbour's buffer. A timing model of the block is written without it, because
# the model would count the driver into every arc.
if {![info exists ::block_model]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Load the outputs
set_load 4 [all_outputs]
set_load 10 [get_ports scan_out*]

# Both resets assert at any time and release through their synchronizers, so each is bounded by one
# seg_clk period instead of a port budget.
set_max_delay 640 -from [get_ports {core_rst_n seg_rst_n}]
# Hold has no meaning on an input without a clock.
set_false_path -hold -from [get_ports {core_rst_n seg_rst_n}]
