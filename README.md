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

**The head of main: not signed off.** Its layout, built by `make gds` from
c22ba53 (`runs/lane_hunt_floor.rst`), has had sign-off's slack, electrical, DRC, LVS,
routing, IR drop and power checks (`signoff run --only`) and the project's
own checks, not the whole sign-off. DRC (3 of 3), LVS (7 of 7), routing (6
of 6), IR drop (2.15% VDD, 2.02% VSS) and power (5 of 5) pass.
Setup misses by 26.7 ps at SS on 247 `seg_clk` endpoints in func and
capture (2.18 ns in all), all in the lane logic (the lane registers to the
verifiers' first CRC stage, the beat registers to the predictor's operands
and the lane loop); hold holds +7.2 ps and the electrical checks pass, 19
of 19. `make check-clocks` passes on this layout (`core_clk` 373.9 ps,
`seg_clk` 362.4 ps, skew 37.0 ps at most). The last layout whose whole
sign-off ran to its end is that of ffec72a with the ECO of 4659160
(`runs/lane_floor.rst`), which `make gds` at 41d88d5 rebuilds: `make
signoff` (`signoff run -j 4 --record`, 05:38 to 09:31 UTC on 2026-12-28)
ended in SIGNOFF OPEN with 27 checks passed, DRC, LVS, routing, IR drop,
the gate-level runs and the planted faults among them, and `slack` (-21.6
ps on 100 endpoints), `mutants` (23 of 30, 76.7%, against 85%) and `goals`
(227.72 mW, 24,951 um2) open. The table below is of that layout. The
records of ordinary completions that linked look-alikes take after a
mismatch (`lanes_chain`, design review F7) are still lost at `VERIFIERS` 2.
Each miss is on its row of `signoff/pending` with its figure and cause.

Its RTL repairs faults seen at the ports of 1.1. A hunting stream keeps
the bytes of a header that may cross a pause, so idle cycles no longer end
its run. The time base and the core time are right after a reset whatever
`in_time` holds. A boundary predictor gives the verifier lanes to a
stream's boundary headers first, so look-alike headers in ordinary
completions no longer take their checks, in sync or after a hunt: the
predictor steps a hunt as the tracker will, with every digest taken as
matching, and keeps the hunt's outcome for the case that the last checked
digest mismatches as an alternative, whose boundary spans take the next
lanes until the tracker's state decides between the two. After those, the
lanes go to linked spans, which start where the PLEN of a plausible header
earlier in the window ends its PDU, then to the other candidates whose
bytes all arrived since the stream's latest possible loss of sync, and then
to the rest, so a stream's boundaries keep their checks when a digest
mismatched in sync or a hunt ended at another header than the predicted
one, the first header of a hunt keeps its check where spans begun before
the hunt end in the same beat, and also where a wrong prediction put that
point past the hunt's start; the hunt takes the good lane that starts
last. With `VERIFIERS` 2 to
5 the testbench's `lanes_hunt_tail`, `lanes_hunt_floor`,
`lanes_digest_error`, `lanes_resync` and `lanes_mismatch` runs lose no
record and leave no header unchecked. Records are still lost where look-alikes link to each
other after a mismatch or a failed hunt (`lanes_chain`, 13 of 134 streams
at `VERIFIERS` 2, a listed miss; design review F7). The lane choice
takes a pipeline stage of its own, so a record is written into the FIFO
14 `seg_clk` edges after the beat that ends its header
(`runs/lane_repair.rst`, `runs/hunt_prediction.rst`,
`runs/lane_alternative.rst`, `runs/lane_link.rst`, `runs/lane_floor.rst`,
`runs/lane_hunt_floor.rst`).
After a segment reset
the record FIFO's read side waits until its synchronized write pointer
reads zero, so the two clocks may run at any ratio
(`runs/flush_ratio.rst`). The predictor and its lane logic give up the
1.1 goals of power and cell area and fill the frozen outline to 68.71% at
the floorplan, against the plan's 62%. The table is of the layout of
ffec72a with the ECO of 4659160: its whole sign-off above and the
project's own checks. There the `core_clk` tree missed 380 ps of insertion
by 0.9 ps (380.9 ps at SS), which the trees of the head's layout meet. The
clock gate trial of an earlier layout (`runs/clock_gate_trial.patch`, which
applies to `flow/cts.tcl` of c68c483 and of 3ad8eef) is not in the flow.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Cells after synthesis | about 83,000 | 127,104 (93,930 before the boundary predictor and its lane logic) | synthesis of ffec72a, `VERIFIERS` 2 |
| `VERIFIERS` | 2 to 5, nearest 83,000 cells | 2, the lowest allowed | first synthesis, e7b567d: 144,886 cells at 4, 123,921 at 2 (`runs/verifiers.rst`) |
| Setup, all modes, SS, 5% OCV | slack >= 0 at 677.9 / 640 ps | missed, listed: -21.6 ps on 100 of 66,391 endpoints in func and capture (`seg_clk`, 0.747 ns in all); `core_clk` and shift met | sign-off |
| Hold, all modes, SS and FF | slack >= 0, +5 ps kept for flat timing | +7.5 ps worst (FF) | sign-off |
| Insertion delay per domain, every mode | <= 380 ps | missed, listed: `core_clk` 380.9 ps at SS in func and capture; `seg_clk` 345.4 ps; 246.9 ps at most at FF; macro clock pins at most 374.5 ps | `make check-clocks` |
| Clock skew per domain, every mode | <= 60 ps | 40.5 ps at most | `make check-clocks` |
| Slew, capacitance, fanout | within limits | pass (19 of 19) | sign-off |
| SLVT share of cells | <= 32% | 31.78% of 158,583 cells | `make check-slvt` |
| `scan_en` tree, latest arrival | within the check's 10,240 ps | 3,010.8 ps through 1,816 buffers | `make check-scan-enable` |
| Reset, OCC (RTL) and scan shift simulations | pass | OCC 20 and scan 26 checks passed after this layout's sign-off; reset 25 on the same RTL (ffec72a) | `make reset`, `tests/occ`, `tests/scan` |
| Static IR drop per rail | <= 3% | 2.01% VDD, 2.09% VSS (14.0 and 14.6 mV) at the 35 bump points of each rail | sign-off |
| Power at the workload | <= 200 mW (1.1 goal) | 227.72 mW (macros 108.20 mW as their views state): missed, listed | sign-off |
| DRC, LVS, routing | clean | DRC 3 of 3, LVS 7 of 7, routing 6 of 6 | sign-off |
| Die area, outline frozen with the 1.1 RTL | <= 83,860 um2 | 83,141 um2 (340.632 x 244.080 um), `size` 2 of 2 | sign-off |
| Utilization at floorplan | 62% | 68.30%, listed miss `floorplan/utilization` | `make check-floorplan` |
| Cell area | <= 18,600 um2 (1.1 goal) | 24,951 um2 in 158,583 cells: missed, listed (18,597.9 um2 in 1.1) | sign-off; `make cell-area` gives 24,951.5 um2 |
| `ingress_bytes_per_cycle` | >= 31.9 | 32.000 | testbench `workload` |
| `pair_capsules_per_cycle` | >= 0.97 | 1.000 | testbench `workload` |
| Bench, gate-level runs, coverage, mutants, equivalence | pass | bench 17 of 17, gate-level runs 24 of 24, coverage 3 of 3, equivalence 6 of 6; mutants missed, listed: 23 of 30 caught (76.7%, at least 85%) | sign-off; `make eqcheck` EQUIVALENT (route netlist, 70 s) |
| Project testbench | pass | 28 passed, 1 listed miss (`lanes_chain`, F7) | `tests/bench/run.sh` |
| OCC capture windows, routed netlist with delays | exact pulses, no edge in shift | 318 checks passed at SS and FF; fails 84 windows on a netlist with the gate enable tied high | `make occ-gate` |
| Hand-off views equal the committed ones | equal | 9 of 9 with the views of this layout committed (a890788) | sign-off (`rebuilt`) |
| Planted faults caught | every one | 6 of 6 (3 more are planted only at a release) | sign-off |

`runs/signoff.csv` holds the 16 figures that this layout's whole sign-off recorded.

**Release 1.1 (respin of the base layers for power, area and spare
cells): not signed off.** Its release run ended in SIGNOFF FAIL on
`rebuilt` alone, because the script built only 4 of the 9 views that it
compares; the script now builds them all, and a release run of it has not
been made. Its goals, 200 mW at the workload and 18,600 um2 of cell area,
were met by that layout (197.58 mW, 18,597.9 um2); `doc/release-1.1.rst`
holds its figures, runs and open items.

**Release 1.0: SIGNOFF PASS with the release bars**, at commit fc69a75
(`scripts/release.sh` on a clean checkout with an empty build folder, 30
checks passed, the planted faults caught and the 18 recorded figures
equal). To rebuild it, you check out that commit and run `make gds views`
in it. `doc/release-1.0.rst` gives its table of targets, checksums, what
the checks did not cover and its open items. The sign-off command
(`signoff`) is the project's sign-off; only its SIGNOFF PASS counts as
signed off.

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

The repairs of faults seen at the ports of 1.1 change the RTL once more
(`doc/design_review.rst`, F1 to F6): 5a9940c for hunting across idle
cycles and the times after a reset, f0aee3c for the boundary predictor of
the verifier lanes, d551d7c for the predictor's step of a hunt and its
lane stage, e7a3023 for the record FIFO's flush at any clock ratio,
a346191 for the predictor's alternative after a hunt, 6f7e435 for the
lanes after a digest mismatch (F4, F5), and ffec72a for the lanes where
the hunt's header is not linked (F6), and c22ba53 for the lanes after a
prediction that moved the point of possible loss (F8). The outline of 1.1
stays, and the netlist fills it to 68.71% at the floorplan, a miss of the
62% starting utilization that `signoff/pending` lists
(`runs/lane_repair.rst`, `runs/hunt_prediction.rst`,
`runs/lane_alternative.rst`, `runs/lane_link.rst`, `runs/lane_floor.rst`,
`runs/lane_hunt_floor.rst`).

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
and the equivalence check of the last netlist against the RTL, in four
groups that run at once (lint, unit and reset; the testbench; the sign-off
step; the flow and the steps that read it), each step of a group after the
one before. It ends with a `N passed, M failed, K skipped` line. One unit
case is left out of it for its length: the formal task `pending_lanes` of
`tests/unit/seg`, which proves that the predictor mutant with the pending
entry's remainder bit inverted gives the same lanes, took 56 minutes
on the RTL of ffec72a beside a whole sign-off run (the suite's sby file
run on its own, 06:28 UTC on 2026-12-28) and runs in `make prove-long`,
which `make signoff` runs with the project's own checks. Only the equivalence check may be
skipped as a whole step, by a row of `signoff/pending` under its name. The
flow gate takes rows by item (`6_route/puffbird_cpe:CHECK:ITEM`), the
sign-off step takes rows by failed item (`signoff-function/CHECK/ITEM`,
`scripts/signoff_listed.py`), and the top-level testbench reports a run
listed as `bench/RUN` as a MISS that does not fail the step. Each listed
item is printed with its reason. Rows under sign-off's own keys
(`puffbird_cpe:CHECK:ITEM`) are read by the `signoff` command itself, in
that step and in `make signoff`, which then ends in SIGNOFF OPEN rather
than SIGNOFF FAIL when every failed item is listed.

`make` builds every stage from the committed files into `build/`, which
you may make a link to a cache folder. The flow takes about 10 minutes
from synthesis to detailed routing at 8 threads. The final stage is a
timing ECO: sign-off's own extraction runs alone on the finished layout
(`signoff run --only parasitics`, about 15 minutes), and `flow/eco.tcl`
moves the scan flops of the paths under its margin to SLVT, repairs setup
and hold on those parasitics, moves SLVT logic with 80 ps or more of slack
back to LVT while SLVT holds over 31.8% of the cells, and routes the
changes (stage `7_eco`, which sign-off and the views read). `make signoff` builds the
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
