# Puffbird-CPE

Puffbird-CPE is the NVMe/TCP PDU recovery and capsule pairing engine of a
storage-network monitoring chip, one per monitored 400G port. It takes the
capture hub's reassembled TCP payload for up to 1,024 byte streams at 32
bytes per `seg_clk` cycle, recovers the PDU boundaries of each stream
(hunting with header digests after a gap), turns CapsuleCmd and CapsuleResp
headers into records, and pairs every response with its command in a
4,096-entry hashed table to report the latency. It is one flat block in
ASAP7 with 27 SRAM macros, `core_clk` at 1.475 GHz, `seg_clk` at 1.5625 GHz,
scan shift at 100 MHz and an on-chip clock controller for each fast clock.

![Layout](runs/layout.png)

**The block is not signed off.** No whole `signoff run` has been made on
a routed layout yet. The table gives each target with the latest measured
figure and the run that gave it; `signoff/pending` lists every open item
with its figure. The picture is the routed layout of the flow run of 05:44
(RTL near bb85acd, with edits of that moment that landed later).

| Target | Goal | Measured | Run |
|---|---|---|---|
| Cells after synthesis | about 83,000 | 82,877 | synthesis of a8c0c24, `VERIFIERS` 2 |
| `VERIFIERS` | 2 to 5, nearest 83,000 cells | 2 | first synthesis, e7b567d: 144,886 cells at 4, 123,921 at 2 (`runs/verifiers.rst`) |
| `core_clk` setup, SS, 5% OCV | slack >= 0 at 677.9 ps | +12.6 ps (flow's own extraction) | flow run of 05:44, final stage |
| `seg_clk` setup, SS, 5% OCV | slack >= 0 at 640 ps | +3.1 ps (flow's own extraction) | flow run of 05:44, final stage |
| Hold, SS and FF, all modes | slack >= 0 | +3.3 ps worst (FF, seg_clk) | flow run of 05:44, final stage |
| Insertion delay per domain | <= 380 ps | 294 to 316 ps (tree builder's estimate) | first route, `runs/first_route.rst` |
| Clock skew per domain | <= 60 ps | 18 ps core, 12 ps seg (estimate) | first route |
| SLVT share of cells | <= 32% | 24.6% | first route |
| Static IR drop per rail | <= 3% | not measured yet | |
| Utilization at floorplan | 62% | set by `flow/floorplan.tcl` from the scan netlist | |
| `ingress_bytes_per_cycle` | >= 31.9 | 32.000 | testbench `workload`, `signoff run --only bench` |
| `pair_capsules_per_cycle` | >= 0.97 | 1.000 | testbench `workload`, `signoff run --only bench` |
| Bench, coverage, mutants | pass | pass | `signoff run --only lock,design,bench,coverage,mutants` on 5eedb64 |
| OCC capture windows | exact pulses, no edge in shift | exact for all 16 count pairs | `runs/occ/occ_simulation.txt` |

The block is one flat level, so its own timing is the flat timing; no
hierarchy has to be timed across.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, records, registers and the outcome wherever
  requests meet. The testbench and the reference model follow it.
- `doc/design_review.rst`: the review findings, their fixes and the runs
  that cover them.
- `runs/`: the table of runs and a record of each run that decided
  something.
- `tools/README.rst`: the tools, their versions and which step each runs.

## Build and test

You need the tools of this machine: the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator, KLayout, Python 3 and the `signoff` command, which is the
project's sign-off and is not part of this repository.

The test command is

    make check

It runs lint, the unit testbenches, the top-level testbench, `signoff run
--only lock,design,bench`, the flow at full size through detailed routing,
`signoff run --early` on the placed design, the floorplan and scan checks,
and the equivalence check of the last netlist against the RTL. It ends with
a `N passed, M failed, K skipped` line, where skipped steps are the listed
misses of `signoff/pending`.

`make` builds every stage from the committed files into `build/`, which
you may make a link to a cache folder. `make signoff` runs the whole
sign-off on the routed design.
