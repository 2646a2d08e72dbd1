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

**The head of main: not signed off.** Its RTL repairs two faults seen at
the ports of 1.1: a hunting stream now keeps the bytes of a header that
may cross a pause, so idle cycles no longer end its run, and the time base
and the core time are right after a reset whatever `in_time` holds. Its
route step also repairs hold on the detailed routes. That layout has had
sign-off's slack and electrical checks only (+13.2 ps of setup and +7.6 ps
of hold), and its cell area of 18,804.7 um2 is over the 1.1 goal of
18,600 um2 (`runs/port_repairs.rst`). One fault stays open: in sync, a
look-alike header inside ordinary completions can take the verifier of a
boundary header, whose record is then lost to `UNCHECKED`. The testbench
run `lanes` shows it and is listed in `signoff/pending`, and the repair
that was tried costs about 10% of the cell area
(`runs/lane_priority_study.rst`).

**Release 1.1 (respin of the base layers for power, area and spare
cells): not signed off.** Its release run (clean clone of 672e08a, empty
build folder, `scripts/release.sh`) built the layout of the whole sign-off
again, and `signoff run --release` ended in SIGNOFF FAIL: 30 checks passed
(gate-level simulation 22 of 22, planted faults 9 of 9, goals 5 of 5, the
18 recorded figures equal) and `rebuilt` failed, because the script built
only 4 of the 9 views that it compares. The script now builds them all
and stops if one is missing; a release run of it has not been made
(`runs/release-1.1/`). Both goals of the respin are met: 197.58 mW at the
workload (goal 200 mW, 213.6 mW in 1.0) and 18,597.9 um2 of cell area
with 513 spare cells (goal 18,600 um2, 19,186.2 um2 in 1.0), with setup
+14.3 ps at SS, hold +7.4 ps at FF, insertion at most 372.6 ps and skew at
most 41.1 ps. `doc/release-1.1.rst` gives the figures of 1.0 and 1.1 side
by side with their runs and every open item, `runs/power_area_1.1.rst`
follows the nine trial layouts, and `runs/signoff.csv` holds the recorded
figures of the 1.1 layout. The sign-off command (`signoff`) is the
project's sign-off; only its SIGNOFF PASS counts as signed off.

Release 1.0 stays as released at commit fc69a75. To rebuild it, you check
out that commit and run `make gds views` in it (its notes and checksums are
in `doc/release-1.0.rst`). The table below is release 1.0's.

**Release 1.0: SIGNOFF PASS with the release bars.** The figures below come
from the release run of commit fc69a75: `scripts/release.sh` on a clean
checkout with an empty build folder built the layout, ran `signoff run
--release` (30 checks passed, none failed, nothing pending; the planted
faults, the release-only ones among them, were all caught, and the 18
recorded figures of `runs/signoff.csv` were equal) and the project's own
checks, and wrote the hand-off set. The layout is the same as the one
signed off before from the inputs of 2cae223 (RTL of 09f1d9d): its DEF and
netlists have equal checksums. `doc/release-1.0.rst` lists what is
delivered, the checksums, what the checks did not cover and the open items;
`runs/release-1.0/` holds the run's records, and `runs/closure.rst` follows
every change after the first full pass. The same release run repeated at
bd08254, from a clean checkout that stood beside the locked limits, passed
31 checks with `lock` applied, gave the same 18 figures, and its hand-off
set equalled a reference build's file by file, stamps aside
(`runs/release-1.0/repeat/`). The picture is the routed layout.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Cells after synthesis | about 83,000 | 98,593 (98,368 buffers and ties aside) | release run, fc69a75, `VERIFIERS` 2 |
| `VERIFIERS` | 2 to 5, nearest 83,000 cells | 2, the lowest allowed | first synthesis, e7b567d: 144,886 cells at 4, 123,921 at 2 (`runs/verifiers.rst`) |
| Setup, all modes, SS, 5% OCV | slack >= 0 at 677.9 / 640 ps | +18.1 ps worst (func and capture, `seg_clk`) | release run, fc69a75 |
| Hold, all modes, SS and FF | slack >= 0, +5 ps kept for flat timing | +11.1 ps worst (FF) | release run, fc69a75 |
| Insertion delay per domain, every mode | <= 380 ps | 322.8 to 343.5 ps at SS, 207.5 to 224.8 ps at FF; macro clock pins at most 326.5 ps | `make check-clocks`, release run |
| Clock skew per domain, every mode | <= 60 ps | 35.3 ps at most, macro clock pins included | `make check-clocks`, release run |
| Slew, capacitance, fanout | within limits | pass | release run, fc69a75 |
| SLVT share of cells | <= 32% | 21.2% | `make check-slvt`, release run |
| `scan_en` tree, latest arrival | within the check's 10,240 ps | 2,912 ps through 2,127 buffers | `make check-scan-enable`, release run |
| Reset, OCC (RTL) and scan shift simulations | pass | 13, 20 and 26 checks passed | `tests/reset`, `tests/occ`, `tests/scan`, release run |
| Static IR drop per rail | <= 3% | 1.75% VDD, 1.74% VSS (12.3 and 12.2 mV) | release run, fc69a75; map and split in `runs/ir/final/` |
| Power at the workload | (reported) | 213.6 mW, of it 36.5 mW macro Liberty power and 71.5 mW the macro estimates | release run, fc69a75 |
| DRC, LVS, routing | clean | pass; DRC samples 175 of the 875 windows a draw, and six further draws on the same GDS found 0 violations (`runs/release-1.0/drc_draws.txt`) | release run, fc69a75; `make drc-draws`, bd08254 |
| Die area, outline frozen with the RTL | <= 83,860 um2 (342.036 x 245.160 um) | 83,854 um2 | release run, fc69a75 |
| Utilization at floorplan | 62% | 61.9% | `make check-floorplan`, release run |
| `ingress_bytes_per_cycle` | >= 31.9 | 32.000 | testbench `workload`, release run |
| `pair_capsules_per_cycle` | >= 0.97 | 1.000 | testbench `workload`, release run |
| Bench, gate-level runs, coverage, mutants, equivalence | pass | pass; mutants 30 of 30 caught, one survivor (91) that a reset of two edges or more makes equivalent, with its bench assertion | release run, fc69a75 |
| OCC capture windows, routed netlist with delays | exact pulses, no edge in shift | 80 of 80 windows exact at SS and at FF, 294 checks passed; fails on a netlist with the gate enable tied high | `make occ-gate`, release run (`runs/occ/gate.rst`) |
| OCC capture windows, RTL | exact pulses, no edge in shift | exact for all 16 count pairs | `runs/occ/occ_simulation.txt` |
| Hand-off views equal the committed ones | equal | LEF, SS and FF Liberty and pin list equal | release run (faults: 9 of 9 planted faults caught, the 3 release-only ones included) |

The figures of the whole sign-off are recorded in `runs/signoff.csv`.

## RTL freeze

The RTL was frozen at 756fd5e. The outline is frozen with it: a die of
342.036 x 245.160 um around a core of 339.88 x 243.00 um (6,294 sites by
900 rows, aspect 1.399), fixed in `flow/setup.tcl`. After freeze an RTL
change needs a reason from a report, a review or a failing test. Two came
after freeze in release 1.0, each with its reason:

- d3d8ba6: a clock gate in front of every memory macro, for the static IR
  drop of 4.32% in the first whole sign-off (`runs/closure.rst`).
- 09f1d9d: a retire step granted in the cycle of a limit change counts as
  issued, for the failing core unit test `aging_grant`
  (`doc/design_review.rst`, P5).

Release 1.1 changes the RTL again, for the power and the inverters that
sign-off measured on the release 1.0 layout (`runs/power_split.rst`):
registers read only under a valid load only under it, each group with an
assertion that the held value is never read, and flop-to-flop stages are
stored in alternate polarity (87bcbd1, 9b15505, 6b66a09 on the segment
side; e4a6cd7, 6c1450a, a11b5c3, 16712df on the core side;
`doc/release-1.1.rst`). The tracker's entries and operand copies load only
when their next value can differ (c876436), with an assertion that a skipped
load would have loaded the value held. The outline of 1.1 follows its scan
netlist, as the plan asks: a die of 340.632 x 244.080 um around a core of
338.47 x 241.92 um (6,268 sites by 896 rows), which that netlist fills to
62.1% at the floorplan; the netlist of 1.0 filled 1.0's outline to 61.9%,
and 1.1's power and area work took that to 61.4%.

The block is one flat level, so its own timing is the flat timing; no
hierarchy has to be timed across.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, records, registers and the outcome wherever
  requests meet. The testbench and the reference model follow it.
- `doc/design_review.rst`: the review findings, their fixes and the runs
  that cover them.
- `doc/integration.rst`: pins, clocks and insertion, budgets and slack,
  resets, test protocol and power, for the chip team; `views/README.rst`
  describes the hand-off set.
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
a `N passed, M failed, K skipped` line. Only the equivalence check may be
skipped as a whole step, by a row of `signoff/pending` under its name. The
flow gate takes rows by item (`6_route/puffbird_cpe:CHECK:ITEM`), and the
top-level testbench reports a run listed as `bench/RUN` as a MISS that does
not fail the step.

`make` builds every stage from the committed files into `build/`, which
you may make a link to a cache folder. The flow takes about 10 minutes
from synthesis to detailed routing at 8 threads. The final stage is a
timing ECO: sign-off's own extraction runs alone on the finished layout
(`signoff run --only parasitics`, about 15 minutes), and `flow/eco.tcl`
repairs setup and hold on those parasitics and routes the changes (stage
`7_eco`, which sign-off and the views read). `make signoff` builds the
GDS, runs the whole sign-off on it with `--record` (about 105 minutes with
`-j 4`) and then the project's own checks: floorplan, clock insertion and
skew per domain and mode (macro clock pins included), SLVT share, the
`scan_en` tree's latest arrival, the reset, OCC and scan shift
simulations, and the OCC check on the routed netlist with the layout's
delays at SS and FF (`make occ-gate`). `make test-checks` shows that each
own check fails on a layout made bad on purpose, and the `[[fault]]`
entries of `signoff/handoff.toml` plant each own check's bad case for
sign-off's `faults` check.

`make handoff` builds the hand-off set into `build/handoff/` (GDS, routed
netlist with and without physical cells, constraints of the three modes,
SPEF at SS and FF, LEF abstract, Liberty models at SS and FF, pin list, OCC
results and a manifest of SHA-256 sums); `views/README.rst` describes it,
and `doc/integration.rst` holds the notes for the chip team.
