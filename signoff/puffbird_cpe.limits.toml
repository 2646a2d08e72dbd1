# Puffbird-CPE limits
kind = "block"
kit = "asap7"

# twice the required 83,000 cells
cells = 166000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.64

# the PLL clocks, in every mode: in shift they still run the OCC synchronizers and pulse counters
[[timing.clock]]
name = "core_clk"
modes = ["func", "shift", "capture"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "seg_clk"
modes = ["func", "shift", "capture"]
period_ns = 0.640
uncertainty_ns = [0.008, 0.019]

# scan shift clock
[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ingress, seg_clk
[[timing.port]]
name = "in_ready"
modes = ["func", "capture"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "in_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.290]

# egress, core_clk
[[timing.port]]
name = "out_ready"
modes = ["func", "capture"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = "out_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.305]

# scan ports, shift_clk
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimated SRAM power per macro
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 2.5, fakeregfile_64x64 = 1.0 }

# line rate and pairing rate from the sustained workload
[[goal]]
figure = "bench_ingress_bytes_per_cycle"
min = 31.9

[[goal]]
figure = "bench_pair_capsules_per_cycle"
min = 0.97

# the outline frozen with the RTL: 342.036 x 245.160 um at 1.4:1 from 62% utilization
[[goal]]
figure = "die_area_um2"
max = 83860
