# Puffbird-CPE sign-off
include = ["signoff/puffbird_cpe.limits.toml", "signoff/bumps.toml", "signoff/handoff.toml"]
design = "design.json"

# Time-outs doubled: the gate-level run of test=overflow on the final netlist simulates 381 us at about
# 284 ns a second, 22 minutes against the default limit of 20
patience = 2

# The layout judged: the final ECO stage; the Makefile's pre-ECO extraction sets 6_final
[vars]
stage = "7_eco"

[files]
synth = "build/flow/synth/puffbird_cpe.v"
def = "build/flow/$stage.def"
gds = "build/flow/$stage.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Macros without a usable kit model
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and test_mode low"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_record_fifo.wr_ptr_gray_q", "u_record_fifo.rd_ptr_gray_q"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop synchronizer of the other clock. A step changes one bit. A flush clears a pointer in one step while the other side holds. At a segment reset the read side holds until its synchronized write pointer reads zero, and because the clear turns bits only to 0, a zero has every bit of the clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_record_fifo.core_active_q", "u_record_fifo.core_flush_req_q", "u_record_fifo.seg_flush_req_q", "u_record_fifo.u_core_flush_sync.gen_bit[0].u_sync_stage2", "u_record_fifo.u_seg_flush_sync.gen_bit[0].u_sync_stage2"]
reason = "single-bit level status and the flush request and acknowledge handshake of each domain's reset, each held until the other side answers. The segment's request can fall at the read side before the write pointer's clear, which nothing answers, so the read side also holds until its synchronized write pointer reads zero. The pointer stays at zero until the write side sees the request's fall answered"

[[crossing]]
scheme = "reset"
from = ["seg_rst_n"]
to = ["u_seg_reset.u_sync.gen_bit[*].u_sync_stage1"]
reason = "the segment reset pin, asserted at any time, synchronized in assertion and release by its own three-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.gen_bit[*].u_sync_stage1"]
reason = "the core reset pin, asserted at any time, synchronized in assertion and release by its own three-flop synchronizer"

# Release 1.1 goals, at the locked workload and with every limit of release 1.0 still met
[[goal]]
figure = "power_mw"
max = 200

[[goal]]
figure = "cell_area_um2"
max = 18600
