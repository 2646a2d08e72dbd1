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

**The block is not signed off.** The whole `signoff run` on the routed
block of commit be76f7c (RTL of 756fd5e) ended in SIGNOFF FAIL: static IR drop
at VDD is 4.32% against 3%, and that is the only check that failed.
`signoff/pending` lists it with its figures, and
`runs/first_signoff.rst` records the runs. The RTL is frozen (see below).
The picture is the routed layout of that run.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Cells after synthesis | about 83,000 | 98,156 | whole sign-off, be76f7c, `VERIFIERS` 2 |
| `VERIFIERS` | 2 to 5, nearest 83,000 cells | 2, the lowest allowed | first synthesis, e7b567d: 144,886 cells at 4, 123,921 at 2 (`runs/verifiers.rst`) |
| Setup, all modes, SS, 5% OCV | slack >= 0 at 677.9 / 640 ps | +11.6 ps worst (func and capture) | whole sign-off, be76f7c |
| Hold, all modes, SS and FF | slack >= 0 | +6.2 ps worst (FF) | whole sign-off, be76f7c |
| Insertion delay per domain, every mode | <= 380 ps | 335 to 346 ps at SS | `make check-clocks`, be76f7c |
| Clock skew per domain, every mode | <= 60 ps | 24.7 ps at most | `make check-clocks`, be76f7c |
| Slew, capacitance, fanout | within limits | pass | whole sign-off, be76f7c |
| SLVT share of cells | <= 32% | 21.6% | `make check-slvt`, be76f7c |
| Static IR drop per rail | <= 3% | 4.32% VDD, 2.69% VSS (missed) | whole sign-off, be76f7c |
| DRC, LVS, routing | clean | pass (DRC on 175 of 875 windows, as sign-off samples them) | whole sign-off, be76f7c |
| Die area, outline frozen with the RTL | <= 83,860 um2 (342.036 x 245.160 um) | 83,854 um2 | whole sign-off, be76f7c |
| Utilization at floorplan | 62% | 61.8% | `make check-floorplan`, be76f7c |
| `ingress_bytes_per_cycle` | >= 31.9 | 32.000 | testbench `workload`, whole sign-off |
| `pair_capsules_per_cycle` | >= 0.97 | 1.000 | testbench `workload`, whole sign-off |
| Bench, coverage, mutants, equivalence | pass | pass; three mutants that only the unit tests kill and one equivalent are listed in `runs/first_signoff.rst` | whole sign-off, be76f7c |
| OCC capture windows | exact pulses, no edge in shift | exact for all 16 count pairs | `runs/occ/occ_simulation.txt` |

The figures of the whole sign-off are recorded in `runs/signoff.csv`.

## RTL freeze

The RTL is frozen as of 756fd5e, its last change. The outline is frozen with it: a die of
342.036 x 245.160 um around a core of 339.88 x 243.00 um (aspect 1.399),
which the scan netlist fills to 61.8% at the floorplan (flow of be76f7c).
After freeze an RTL change needs a reason from a report, a review or a
failing test.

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
--only lock,design,bench,coverage,mutants`, the flow at full size through detailed routing,
`signoff run --early` on the placed design, the floorplan and scan checks,
and the equivalence check of the last netlist against the RTL. It ends with
a `N passed, M failed, K skipped` line, where skipped steps are the listed
misses of `signoff/pending`.

`make` builds every stage from the committed files into `build/`, which
you may make a link to a cache folder. The flow takes about 10 minutes
from synthesis to GDS at 8 threads. `make signoff` builds the GDS, runs the
whole sign-off on the routed design (about 80 minutes with `-j 4`) and then
the project's own checks: clock insertion and skew per domain and mode,
SLVT share, the `scan_en` tree's latest arrival, and the reset, OCC and
scan shift simulations. `make test-checks` shows that each own check fails
on a layout made bad on purpose.
