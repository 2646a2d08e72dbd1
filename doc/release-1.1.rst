Puffbird-CPE release 1.1
========================

Release 1.1 is the first respin of the base layers after release 1.0. It
takes power and cell area out where the sign-off reports of 1.0 showed them
wasted, and it adds spare cells for later metal-only changes. Every target
of 1.0 stays as it was. Release 1.0 keeps its commit (``fc69a75``), its
notes (``doc/release-1.0.rst``) and its checksums, and it still builds
from that commit.

Verdict
-------

Release 1.1 is **not signed off**. Its release run ended in SIGNOFF FAIL on
one check, ``rebuilt``, because the release script did not build all the
views that the check compares; every other sign-off check passed.

The release run (``bash scripts/release.sh`` on a clean clone of
``672e08a`` with an empty build folder, 13:55 to 17:43 UTC on
2026-12-24, ``runs/release-1.1/``) built the same layout as the whole
sign-off below, with equal checksums of the DEF and the GDS, in 26
minutes, and the project's own checks passed (``make checks``,
``tests/reset``, ``tests/occ``, ``tests/scan``). Its ``signoff run -j 4
--release`` took about 2 h 35 min and passed 30 checks, among them
``gatesim`` (22 of 22), ``faults`` (9 of 9, the three release-only faults
among them), ``goals`` (5 of 5), ``mutants`` and ``record`` (the 18
recorded figures of ``runs/signoff.csv`` equal). It failed ``rebuilt``:
the script's layout step built the LEF abstract, the two ``func`` models
and the pin list, but not the ``shift`` and ``capture`` models or the
spare map, which sign-off compares with the committed views since 1.1;
``make handoff`` wrote them only after sign-off. Once the script had
ended, ``signoff run --only rebuilt`` in the same checkout and build
folder passed 9 of 9 items (``runs/release-1.1/rebuilt_after.txt``). The
steps after sign-off passed: the OCC check on the routed netlist (318
checks passed, both bad netlists failed), the hand-off set, the abstract
check and the model-versus-flat comparison. The comparison with the
reference hand-off set, written from a build of the same layout in
another tree, found 37 of 38 files equal (the SPEFs once their date line
is left out) and failed ``occ/gate.rst``, whose lines name the commit and
the parasitics' checksums of the run that wrote it; the rest of that file
is equal. The script counted 9 steps passed and 2 failed
(``runs/release-1.1/steps.txt``); the hand-off manifest of the run is
``runs/release-1.1/manifest.txt``.

The release script now builds every view listed under ``[[rebuilt]]``
(``make handoff-views``) and stops before sign-off when one is missing
(``76861e3``). A release run of the corrected script has not been made;
1.1 is signed off only when one ends in SIGNOFF PASS.

The whole sign-off of the layout (``signoff run -j 4 --record``, 06:20 to
08:04 UTC, ``runs/release-1.1/signoff_whole.txt``) had passed 29 checks
and failed only ``gatesim`` on its 20-minute time-out, which
``patience = 2`` in the configuration now doubles. An earlier release run
of ``25e60cf`` was stopped inside sign-off
(``runs/release-1.1/release_partial.txt``).

What changed and why
--------------------

The reason for every change is the power and cell area that sign-off
measured on the release 1.0 layout, split by unit and class in
``runs/power_split.rst``: of 213.6 mW, the flops drew 55.3 mW (41.9 mW of
it at their clock pins), and 21,889 flops were clocked in every cycle,
most of them loading in every cycle with no enable. Of the 19,186 um2 of
cell area, 6,340 hold buffers took 493 um2, and about 8,100 inverters sat
between one flop's QN and the next flop's D.

RTL, changed after freeze
   Each change has for its reason the sign-off power report or the
   inverters counted in the placed netlist. Registers that were loaded in
   every cycle but read only under a valid now load under that valid. Each
   such group has an assertion, inside ``ifndef SYNTHESIS``, that fails
   when a held value is read. On the segment side these are the
   configuration counters and access registers, the verifiers' align and
   result stages, the tracker's copies of the verifier fields, the
   splitter's lane fields and the straddle pool's indexes and free maps.
   On the core side they are the pairing banks' lanes, probe copies, key
   and clear set, the pairing pipeline's stage copies, update entry and
   bank copies, and the aging compare and act stages. The tracker's entry
   registers and operand copies load only when their next value can
   differ: on a plausible header at their offset, while they hold one, and
   when the beat's length changes (``c876436``); an assertion checks in
   every simulation that a skipped load would have loaded the value held.
   Registers that pass a value to another register and nothing else store
   alternate stages inverted (``*_n_q``), so that each stage takes the
   previous one's QN without an inverter. The enables of the stream-beat
   pipeline were tried and taken out again: they are high in 79% of the
   cycles, so their gates cost more than they save.

Synthesis
   Every register enable becomes a kit clock gate (ICGx1) with the
   register's reset in its enable, up to 32 flops a gate (305 gates for
   8,278 bits); the equivalence check proves each gate as the enable of
   its flops. The time base and the event counters stay ungated
   (``tools/README.rst`` gives the reason).

Outline
   The plan derives the outline from the scan netlist and freezes it with
   the RTL. The 1.1 netlist filled the outline of 1.0 to 61.4%, outside the
   62% +-0.5 window, so 1.1 has its own: a die of 340.632 x 244.080 um
   around a core of 338.47 x 241.92 um (6,268 sites by 896 rows), filled to
   62.1%. Pins, macros and layers keep their order, sides and orientation,
   and the bump points are unchanged.

Layout
   The scan stage joins each inferred gate's test enable to ``scan_en``.
   Hold repair touches only the ends under its margin, in the tree, route
   and ECO steps, and it may use the kit's hold buffers (HB cells), which
   give about 1.45 times a BUFx2's delay per area at FF. After the tree,
   setup repair changes only the cells of failing paths. The chains are
   stitched again after the clock tree, by clock leaf and then by place,
   so that neighbours in a chain share a clock buffer. The root buffer
   that the tree builder puts behind each clock gate is sized by its
   fanout, and a branch deeper than two levels keeps its BUFx16f. Spare
   cells are placed after the first global placement (below).
   ``runs/flow_1.1.rst`` and ``runs/power_area_1.1.rst`` record the layout
   runs.

Spare cells
   Groups of an inverter, NAND2, NOR2, AOI22, OAI22, AO22 (the kit has no
   mux cell), a buffer, a scan flop and a tie cell stand on a regular grid
   over each clock domain's area, each grid point given to the domain
   that owns most flops of its tile: 57 groups, 513 cells and 68.5 um2.
   The logic spares are fixed and ``dont_touch`` with their inputs tied.
   Each spare flop is fixed, hangs on its domain's tree and sits on a
   chain of its domain. Spares are named ``spare_<domain>_<group>_<kind>``,
   and ``make spare-map`` writes the map
   (``views/puffbird_cpe_spares.tsv``) and fails when a spare is missing
   or has moved. Sign-off's ``equiv``, ``rtl`` and ``structure`` checks
   pass with the spares in the layout.

Hand-off
   Liberty models of the ``shift`` and ``capture`` modes at SS and FF
   stand beside the ``func`` ones (``runs/mode_models.rst``), each written
   in a session of its own corner, and the spare map is a hand-off view.
   The abstract and pin list follow the 1.1 outline.

Checks
   The reset test has a core reset with ``out_ready`` held low and a
   record waiting, and a seg reset during an ingress stall, each seen to
   fail on a copy of the RTL whose gate lacks its reset term
   (``runs/reset_gating.rst``). The gate-level OCC check follows one
   functional clock gate in each domain with its enable taken from the
   shifted-in state. The core unit tests have a table clear after a reset
   and a start from random register values (``runs/mutants_1.1.rst``).

Figures of 1.0 and 1.1
----------------------

Figures of release 1.0 are those of its release run (``fc69a75``). Those
of 1.1 come from the whole sign-off of the layout of ``405aab2``
(``signoff run -j 4 --record``, 06:20 to 08:04 UTC on 2026-12-24, check
lines in ``runs/release-1.1/signoff_whole.txt``, figures in
``runs/signoff.csv``) and from the project's own checks on that layout.
A build from scratch of those scripts gave trial I's layout exactly, and
``runs/power_area_1.1.rst`` describes the nine trial layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - 1.0
     - 1.1
   * - Power at the workload
     - at most 200 mW
     - 213.6 mW
     - 197.58 mW
   * - Cell area, spares included
     - at most 18,600 um2
     - 19,186.2 um2
     - 18,597.9 um2 (513 spares, 68.5 um2)
   * - Cells after synthesis (sign-off's count)
     - about 83,000
     - 98,593
     - 92,028
   * - Cells placed, fill, decap and taps aside
     -
     - 122,701
     - 111,140
   * - Hold buffers
     -
     - 6,340
     - 1,674
   * - Setup, worst at SS
     - at least +10 ps
     - +18.1 ps
     - +14.3 ps
   * - Hold, worst at FF
     - at least +5 ps
     - +11.1 ps
     - +7.4 ps
   * - Insertion, worst at SS (``make check-clocks``)
     - at most 380 ps
     - 343.5 ps
     - 372.6 ps (``core_clk``), 348.4 ps (``seg_clk``)
   * - Skew, worst at SS
     - at most 60 ps
     - 35.3 ps
     - 41.1 ps (``core_clk``), 39.4 ps (``seg_clk``)
   * - Static IR drop, worst rail
     - at most 3%
     - 1.75%
     - 1.74% (12.2 mV)
   * - SLVT share (``make check-slvt``)
     - at most 32%
     - 21.2%
     - 22.5%
   * - ``scan_en`` latest arrival (``make check-scan-enable``)
     - within 10,240 ps
     - 2,912 ps
     - 2,295 ps
   * - Scan chains
     - lengths within 10%
     - 24
     - 24, 1,087 to 1,089 flops
   * - Starting utilization (``make check-floorplan``)
     - 62% +-0.5
     - 61.9%
     - 62.1%
   * - Die
     -
     - 342.036 x 245.160 um
     - 340.632 x 244.080 um
   * - Wire length
     -
     - 1.55 m
     - 1.48 m
   * - OCC check on the routed netlist with SDF (``make occ-gate``)
     - exact pulses
     - 294 checks passed
     - 318 checks passed, two functional gate branches among them; both
       bad netlists fail (``runs/occ/gate.rst``)
   * - Sign-off checks
     - SIGNOFF PASS
     - SIGNOFF PASS (release run)
     - release run: 30 passed, ``rebuilt`` failed (views not built by
       the release script, see Verdict); whole run: 29 passed,
       ``gatesim`` failed on a time-out (below)

In the whole sign-off, ``gatesim`` ran the final netlist's ``test=overflow``
for 20 minutes, the default limit, and stopped it: that run simulates
381 us at about 284 ns a second. The other final-netlist runs were then
not started. The configuration now doubles sign-off's time-outs
(``patience = 2``). The power split of the layout is in
``runs/power_area_1.1.rst``: the tracker draws 8.1 mW against 11.7 mW,
and the flops 44.0 mW against 55.3 mW in 1.0.


Open items
----------

- The release run to its end with the corrected release script: sign-off
  with the release bars, then the OCC gate check, hand-off set and
  comparison on that run, and the checksums of the 1.1 hand-off set from
  it.

- Mutants: the whole sign-off's draw left survivors 8, 11, 93 and 102
  (93 and 102 are the former 92 and 99), which ``runs/mutants_seg_1.1.rst``
  answers with unit cases and, for 93, a formal check of the reset rule
  that makes it equivalent. Survivors 91 and 101 are new, both in the
  tracker's header decode at a single offset (an unlisted PDU type with
  HLEN 24 taken as a short header): the unit case ``segment_tb unlisted`` kills both (``runs/mutants_seg_1.1.rst``). Sign-off's mutation check runs only the locked testbench, so it still lists all six.
- The cell area goal is met by 2.1 um2. The area moved by up to 125 um2
  from one layout to the next for small changes of the netlist or the
  scripts (``runs/power_area_1.1.rst``), so a later change can cross it
  again.
- The routed stage before the ECO, the last that CI lays out, reads
  -4.2 ps of hold at FF at six ends behind ``in_conn`` on the flow's own
  extraction, because the route step repairs hold on the global routes.
  The ECO repairs them, and sign-off reads +7.4 ps. CI's flow gate lists
  it in ``signoff/pending`` until the route step repairs hold on its
  detailed routes. A trial of that repair on the 1.1 layout's tree stage
  took the six ends to +3.4 ps with 10 hold buffers, setup unchanged
  (``runs/route_hold_trial.rst``); it changes the layout, so it waits for
  the next layout. On the final layout the flow's own report
  (``build/flow/reports/7_eco.slack``) still reads -1.9 ps at one pairing
  macro input at FF, where sign-off, with the macros' typical timing
  views, reads the hold met.
- The ``clear_set_loaded`` assertion fires on the first edge from a random
  start state, before the reset, because it has no reset term; the core
  unit test ``start_state`` leaves the first two edges out.
- The gate-level simulation of the final netlist runs at about 284 ns of
  simulated time a second, so ``test=overflow`` takes about 22 minutes a
  seed; sign-off's time-outs are doubled for it.
- Open items of release 1.0 that 1.1 does not change stand as listed in
  ``doc/release-1.0.rst``. The first of them is closed: the ECO no longer
  pads ends that already meet its hold margin (1,806 buffers in 1.0).
