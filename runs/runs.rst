Runs
====

Each run that decided something has a record beside this table. Times are
at the SS corner in func mode unless a record says otherwise, and slack is
the worst of ``core_clk`` / ``seg_clk``. RTL names the commit that was
built; "edits" marks a working tree with the RTL's uncommitted changes of
that moment. ``signoff.csv`` holds the main figures of the last whole
sign-off, written by ``signoff run --record``; ``signoff_excerpt.txt`` and
``signoff_first_excerpt.txt`` hold the check lines of the two whole
sign-offs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS core / seg (ps)
     - TNS core / seg (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells, core area
     - Record
   * - 1
     - e7b567d
     - synthesis, ``VERIFIERS`` 2 to 5
     - -693 (estimate, 4 verifiers)
     -
     -
     -
     -
     - 144,886
     - ``verifiers.rst``
   * - 2
     - 2350d4f
     - placement
     - -57 / -186, not valid
     - -2.3 / -21.8
     - -8
     -
     -
     - 117,511
     - ``placement_estimates.rst``
   * - 3
     - fbba3ca, edits
     - placement
     - -464 / -220
     - -83.1 / -162.6
     - +2
     -
     -
     - 100,071, 79,877 um²
     - ``first_placement.rst``
   * - 4
     - f59c5e6
     - synthesis, ``VERIFIERS`` 2 to 5
     - -353 (estimate, 4 verifiers)
     -
     -
     -
     -
     - 108,388
     - ``verifiers.rst``
   * - 5
     - f59c5e6, edits
     - detailed route
     - -362 / -207
     - -79.5 / -126.4
     - +3
     - 0
     - 1,140
     - 100,071, 79,877 um²
     - ``first_route.rst``
   * - 6
     - d796c74, edits
     - detailed route
     - +27 / -73
     - 0 / -34.3
     - +6
     - 0
     - 0
     - 100,330
     - ``first_route.rst``
   * - 7
     - f39184b, edits
     - detailed route, extraction refused
     - +8 / -59
     - 0 / -4.5
     - +1
     - 0
     - 44
     -
     - ``timing_met.rst``
   * - 8
     - a8c0c24, edits
     - GDS and views
     - +12.6 / +3.1
     - 0 / 0
     - +3.3
     - 0
     - 0
     - 112,801, 85,073 um²
     - ``timing_met.rst``
   * - 9
     - b453597, flow 1fa6f2d
     - GDS, whole sign-off
     - +21.9 / +11.9 (flow); +18.1 (sign-off)
     - 0 / 0
     - +3.4 (sign-off, FF)
     - 0
     - 0
     - 98,156 synthesized, 119,747 placed; core 339.88 x 243.00 um
     - ``first_signoff.rst``
   * - 10
     - b453597, flow c0ab966
     - GDS, sign-off of ir, lvs and electrical
     - +19.6 / +11.5 (flow)
     - 0 / 0
     - +5.3 (flow, FF)
     - 0
     - 0
     - 119,342 placed
     - ``first_signoff.rst``
   * - 11
     - b453597, flow be76f7c
     - GDS, whole sign-off
     - +2.1 / +10.2 (flow); +11.6 (sign-off)
     - 0 / 0
     - +6.2 (sign-off, FF)
     - 0
     - 0
     - 98,156 synthesized, 118,969 placed
     - ``first_signoff.rst``
   * - 12
     - d3d8ba6, flow 3293bf8
     - GDS, sign-off of ir, slack and electrical (``gate1``)
     - +2.1 / +10.2 (flow); +6.1 (sign-off)
     - 0 / 0
     - +3.0 (sign-off, FF)
     - 0
     - 0
     - 98,897 synthesized; die 342.198 x 245.160 um
     - ``closure.rst``
   * - 13
     - d3d8ba6, flow 6619c82
     - sign-off of ir with the bumps on strap crossings (``gate1b``)
     - same layout as run 12
     -
     -
     -
     -
     -
     - ``closure.rst``
   * - 14
     - d3d8ba6, flow 6619c82
     - ECO on sign-off's parasitics, whole sign-off
     - +12.4 (sign-off)
     - 0 / 0
     - +12.4 (sign-off, FF)
     - 0
     - 0
     - 1,872 hold buffers added by the ECO
     - ``closure.rst``
   * - 15
     - 09f1d9d, flow e7cf14b, signed off at 2cae223
     - ECO on sign-off's parasitics, whole sign-off: SIGNOFF PASS
     - +3.2 / +13.3 (flow, route); +18.1 (sign-off)
     - 0 / 0
     - +11.1 (sign-off, FF)
     - 0
     - 0
     - 98,593 synthesized; 1,806 hold buffers added by the ECO; die 83,854 um2
     - ``closure.rst``
   * - 16
     - 09f1d9d, release at fc69a75
     - release run from a clean checkout (``scripts/release.sh``):
       ``signoff run --release``, SIGNOFF PASS; same layout as run 15
     - +18.1 (sign-off)
     - 0 / 0
     - +11.1 (sign-off, FF)
     - 0
     - 0
     - 98,593 synthesized; die 83,854 um2
     - ``release-1.0/``, ``../doc/release-1.0.rst``
   * - 17
     - 09f1d9d, release repeated at bd08254
     - the release run again from a clean checkout beside the locked
       limits: SIGNOFF PASS with ``lock`` applied; hand-off equal to a
       reference build's, file by file; same layout as run 15
     - +18.1 (sign-off)
     - 0 / 0
     - +11.1 (sign-off, FF)
     - 0
     - 0
     - 98,593 synthesized; die 83,854 um2
     - ``release-1.0/repeat/``
   * - 18
     - first 1.1 power commits of both sides (stream-beat enables in)
     - 1.1 trial A: 640 inferred gates, hold repair at the ends under
       the margin, chains stitched after the tree;
       ``--only power,slack,electrical``: 205.5 mW
     - +11.1 (sign-off)
     - 0 / 0
     - +5.4 (sign-off, FF)
     - 0
     - not run
     - 90,972 synthesized; cell area 18,776 um2; 2,215 hold buffers;
       core insertion 378.5 ps at SS
     - ``power_area_1.1.rst``
   * - 19
     - 2c46d29
     - 1.1 trial B: stream-beat enables out again, 235 inferred gates;
       ``--only power,slack,electrical``: 200.4 mW
     - +13.6 (sign-off)
     - 0 / 0
     - +8.0 (sign-off, FF)
     - 0
     - not run
     - 91,096 synthesized; cell area 18,568 um2; 2,599 hold buffers
     - ``power_area_1.1.rst``
   * - 20
     - e840b40, layout scripts of 7634adb
     - 1.1 trial C: gated roots sized down to BUFx4, spare cells; whole
       sign-off: SIGNOFF FAIL (26 passed; clocks, electrical, goals,
       faults failed), 201.5 mW
     - +1.3 (sign-off)
     - 0 / 0
     - +7.7 (sign-off, FF)
     - 0
     - 0
     - 91,069 synthesized; cell area 18,518 um2; 1,392 hold buffers;
       core insertion 417.2 ps at SS
     - ``power_area_1.1.rst``, ``release-1.1/signoff_trial_c.txt``
   * - 21
     - e840b40, layout scripts of bd9c4c9
     - 1.1 trial D: gated roots sized by fanout, slew repair in the ECO;
       ``--only power,slack,electrical``: 202.0 mW, electrical pass
     - +17.3 (sign-off)
     - 0 / 0
     - +7.3 (sign-off, FF)
     - 0
     - not run
     - cell area 18,564 um2; 2,049 hold buffers; core insertion 382.4 ps
       at SS
     - ``power_area_1.1.rst``
   * - 22
     - e840b40, layout scripts of f47508e
     - 1.1 trial E: gated roots deeper than two levels keep BUFx16f;
       ``--only power,slack,electrical,clocks``: 201.9 mW, electrical,
       clocks and slack pass
     - +17.2 (sign-off)
     - 0 / 0
     - +7.8 (sign-off, FF)
     - 0
     - not run
     - cell area 18,569 um2; 2,082 hold buffers; core insertion 372.8 ps
       and skew 33.3 ps at SS (``make check-clocks`` passes)
     - ``power_area_1.1.rst``
   * - 23
     - e840b40, scripts of f47508e, outline of da11c0e
     - 1.1 trial F: core 6,268 sites by 896 rows, 62.1% at the floorplan;
       ``--only power,slack,electrical``: 201.05 mW
     - +9.1 (sign-off)
     - 0 / 0
     - +7.5 (sign-off, FF)
     - 0
     - 0
     - 91,096 synthesized; cell area 18,563.5 um2; 2,002 hold buffers
     - ``power_area_1.1.rst``
   * - 24
     - c876436, outline of da11c0e
     - 1.1 trial G: tracker entries load only when they can change (70
       more gates); ``--only power,slack,electrical``: 198.0 mW
     - +11.5 (sign-off)
     - 0 / 0
     - +7.6 (sign-off, FF)
     - 0
     - 0
     - 92,055 synthesized; cell area 18,688.2 um2; 2,556 hold buffers;
       core insertion 373.2 ps and skew 40.9 ps at SS
     - ``power_area_1.1.rst``
   * - 25
     - c876436, HB cells for hold repair
     - 1.1 trial H: 1,470 hold buffers at the tree step against 2,390 in
       G; route step resized 21,373 cells
     - not run
     - 0 / 0
     - not run
     - 0
     - 0
     - cell area 18,682.2 um2; 1,681 hold buffers
     - ``power_area_1.1.rst``
   * - 26
     - c876436, scripts of ff062a6
     - 1.1 trial I: setup repair at route and in the ECO on failing paths'
       cells alone; ``--only power,slack,electrical``: 197.58 mW
     - +14.3 (sign-off)
     - 0 / 0
     - +7.4 (sign-off, FF)
     - 0
     - 0
     - 92,055 synthesized; cell area 18,597.9 um2; 1,674 hold buffers
     - ``power_area_1.1.rst``
   * - 27
     - c876436, scripts of 405aab2 (trial I rebuilt from scratch)
     - 1.1 whole sign-off (``--record``): SIGNOFF FAIL, 29 passed,
       ``gatesim`` stopped at its 20-minute limit; 197.58 mW
     - +14.3 (sign-off)
     - 0 / 0
     - +7.4 (sign-off, FF)
     - 0
     - 0
     - 92,028 synthesized (sign-off's count); 111,140 placed; cell area
       18,597.9 um2; core insertion 372.6 ps and skew 41.1 ps at SS
     - ``release-1.1/signoff_whole.txt``, ``../doc/release-1.1.rst``
   * - 28
     - 672e08a (layout of 405aab2's scripts, equal DEF and GDS)
     - 1.1 release run (``scripts/release.sh``, clean clone, empty build
       folder): ``signoff run --release`` SIGNOFF FAIL, 30 passed,
       ``rebuilt`` failed on 5 views that the script had not built
     - +14.3 (sign-off)
     - 0 / 0
     - +7.4 (sign-off, FF)
     - 0
     - 0
     - figures equal to run 27 (``record`` 18 of 18)
     - ``release-1.1/``, ``../doc/release-1.1.rst``
   * - 29
     - 672e08a, ``route_hold_trial.patch``
     - trial: hold repair after the detailed route on the 1.1 layout's
       ``5_cts``; ``6_route`` only
     - +28.0 / +10.3 (flow's extraction)
     - 0 / 0
     - +3.4 (flow's extraction, FF)
     -
     - 0
     - 10 hold buffers more
     - ``route_hold_trial.rst``
   * - 30
     - 698e1df, edits
     - CI step ``flow-gate`` through ``scripts/check.sh`` on the bad case
       and the listed case of ``tests/cases``, no layout: FAIL on the bad
       case, PASS with two listed hold misses on the other
     -
     -
     -
     -
     -
     -
     - ``flow_gate_step.rst``
   * - 31
     - 698e1df, ``lane_priority_trial.patch``
     - trial: boundary predictor for the verifier lanes; synthesis and
       testbench only
     - 5 ps short (synthesis estimate)
     -
     -
     -
     -
     - 105,584 synthesized (92,055 without)
     - ``lane_priority_study.rst``
   * - 32
     - edits of the port repairs (hunting across idle cycles, times after
       a reset), route-stage hold repair
     - GDS; ``signoff run --only slack,electrical``: both pass
     - +13.2 (sign-off, worst)
     - 0 / 0
     - +7.6 (sign-off, FF)
     - 0
     - 0
     - 93,930 synthesized; 112,828 placed; cell area 18,804.7 um2;
       1,344 hold buffers
     - ``port_repairs.rst``
   * - 33
     - f0aee3c (boundary predictor), route step of bc1b03c
     - GDS; ``signoff run --only slack,electrical``: slack FAIL (48 of
       54), electrical passes
     - -37.1 / -47.5 (sign-off)
     - 2.7 in all (sign-off, SS)
     - +8.1 (sign-off, FF)
     - 0
     - 0
     - 106,994 synthesized; 129,840 placed; cell area 20,936.9 um2
     - ``lane_repair.rst``
   * - 34
     - f0aee3c, trial from ``5_cts``
     - trial: hold repair, then full setup repair on the global routes
     - +6.9 (global routes)
     -
     - +3.4 (global routes)
     -
     -
     -
     - ``lane_repair.rst``
   * - 35
     - f0aee3c, route step of e600085
     - GDS; ``signoff run --only slack,electrical``: both pass
     - +12.4 (sign-off, worst)
     - 0 / 0
     - +7.6 (sign-off, FF)
     - 0
     - 0
     - 106,994 synthesized; 130,718 placed; cell area 21,151.8 um2;
       1,349 hold buffers
     - ``lane_repair.rst``
   * - 36
     - f0aee3c, scripts of af2533b (layout of run 35)
     - whole sign-off (``-j 3 --record``): SIGNOFF FAIL, 29 passed,
       ``goals`` failed (207.93 mW, 21,152 um2)
     - +12.4 (sign-off)
     - 0 / 0
     - +7.6 (sign-off, FF)
     - 0
     - 0
     - 106,967 synthesized (sign-off's count); IR 1.88% / 1.93%
     - ``lane_repair.rst``, ``lane_repair_signoff.txt``
   * - 37
     - 868ddfe + edits (hunt in the lane stage)
     - synthesis trial
     - -244 (estimate; ``candidate_q`` to the predictor's ``history_q``)
     -
     -
     -
     -
     - 112,460 synthesized
     - ``hunt_prediction.rst``
   * - 38
     - d551d7c
     - GDS (``make gds``), flow gate on ``6_route`` passes
     - +16.4 (sign-off, worst)
     - 0 / 0
     - +8.1 (sign-off, FF)
     - 0
     - 0
     - 111,510 synthesized; 137,458 placed; cell area 22,470.4 um2;
       1,248 hold buffers; floorplan 66.15%
     - ``hunt_prediction.rst``
   * - 39
     - d551d7c (layout of run 38)
     - whole sign-off (``-j 3 --record``): SIGNOFF FAIL, 28 passed,
       ``goals`` (219.98 mW, 22,470 um2) and ``faults`` (an expected message) failed;
       ``--only faults`` then 6 of 6
     - +16.4 (sign-off)
     - 0 / 0
     - +8.1 (sign-off, FF)
     - 0
     - 0
     - 112,558 synthesized (sign-off's count); IR 2.16% / 2.43%
     - ``hunt_prediction.rst``, ``hunt_prediction_signoff.txt``
   * - 40
     - a346191 + edits (the alternative's boundaries deduplicated after
       the match)
     - synthesis trial
     - -85 (estimate; the new path ``earlier_alt_q`` to ``lane_start`` at
       -63.6)
     -
     -
     -
     -
     - 117,730 synthesized
     - ``lane_alternative.rst``
   * - 41
     - a346191, clock trees of c68c483
     - GDS (``make gds``); flow gate on ``6_route`` lists two setup rows
       (-8.0 ps, ``seg_clk``)
     - +39.5 / -8.0 (route stage)
     - 0.0 / -0.1 (route stage)
     - +3.4 (route stage, FF)
     - 0
     - 0
     - 119,016 synthesized; 143,838 placed; cell area 23,334.1 um2;
       1,126 hold buffers; floorplan 67.12%
     - ``lane_alternative.rst``
   * - 42
     - a346191, clock trees of c68c483 with ``clock_gate_trial.patch``
     - GDS from the clock trees on, not signed off
     -
     -
     -
     - 0
     -
     - 146,108 placed; cell area 23,526.4 um2; 1,118 hold buffers;
       ``seg_clk`` 380.0 ps of insertion at SS
     - ``lane_alternative.rst``
   * - 43
     - a346191, clock trees of c68c483 (layout of run 41)
     - whole sign-off (``-j 4 --record``): SIGNOFF FAIL, 27 passed,
       ``slack`` (-0.2 ps, one endpoint), ``mutants`` (80%) and ``goals``
       (221.92 mW, 23,334 um2) failed
     - -0.2 (sign-off, worst, seg_clk)
     - 0 / -0.0002
     - +7.4 (sign-off, FF)
     - 0
     - 0
     - 118,989 synthesized (sign-off's count); IR 2.14% / 2.22%
     - ``lane_alternative.rst``, ``lane_alternative_signoff.txt``
   * - 44
     - 6f7e435 with the boundary match as constant compares (edits)
     - detailed routing and ECO (``make gds THREADS=6``), dropped: 36.4%
       of the cells in SLVT after repair
     - -27.1 (route stage's repair, its own figure)
     - -3.4 (route stage, seg)
     -
     -
     - 0
     - 153,893 cells before the ECO's SLVT recovery
     - ``lane_link.rst``
   * - 45
     - 6f7e435 with the loop state registers ungated in synthesis (edits)
     - detailed routing, stopped
     - -139.5 (clock trees), -142.5 (route stage's repair)
     - -75.1 (clock trees)
     -
     -
     -
     - 122,546 synthesized
     - ``lane_link.rst``
   * - 46
     - 6f7e435
     - GDS (``make gds THREADS=8``), ECO of 4025279, then the ECO with the
       scan flop swap; ``signoff run --only slack,electrical``
     - +22.1 / -24.7 (route stage); -17.2 (sign-off, after the ECO)
     - 0 / -1.94 (route stage); 0 / -0.151 (sign-off)
     - +7.6 (sign-off, FF)
     - 769 at the first incremental pass, rerouted
     - 0
     - 123,678 synthesized; SLVT 32.56%, over the 32% limit
     - ``lane_link.rst``
   * - 47
     - 6f7e435, ECO of 3ad8eef (layout of run 46 to the route stage)
     - GDS; ``signoff run --only slack`` stopped after func at SS
     - -16.4 (sign-off, func at SS)
     -
     -
     -
     - 0
     - 150,561 cells, cell area 23,809.7 um2, 1,370 hold buffers; SLVT
       31.77%
     - ``lane_link.rst``
   * - 48
     - 6f7e435, ECO of 3ad8eef (layout of run 47)
     - whole sign-off (``-j 4 --record``): SIGNOFF FAIL, 27 passed,
       ``slack`` open (-16.4 ps, 30 endpoints, listed), ``mutants``
       (76.7%) and ``goals`` (221.51 mW, 23,810 um2) failed
     - -16.4 (sign-off, worst, seg_clk)
     - 0 / -0.184
     - +7.3 (sign-off, FF)
     - 0
     - 0
     - 123,650 synthesized (sign-off's count); IR 2.35% / 2.54%
     - ``lane_link.rst``, ``lane_link_signoff.txt``
   * - 49
     - 247ac36 with the pending rows of 3915677 (layout of run 47,
       rebuilt from an empty build folder by ``make signoff``)
     - whole sign-off (``-j 4 --record``): SIGNOFF OPEN, 27 passed,
       ``slack``, ``mutants`` and ``goals`` (221.51 mW, 23,810 um2) open
       on their rows of ``signoff/pending``
     - -16.4 (sign-off, worst, seg_clk)
     - 0 / -0.184
     - +7.3 (sign-off, FF)
     - 0
     - 0
     - 150,561 cells, cell area 23,809.7 um2; power split by unit
     - ``goals_lanes.rst``
   * - 50
     - ffec72a, ECO of 8ae2886
     - GDS (``make gds THREADS=8``, the ECO stage run again with the rounds
       of 8ae2886); sign-off in two runs: ``signoff run -j 4 --record``
       killed for want of memory after ``ir`` (``rebuilt`` failed on the
       views of 6f7e435, ``slack`` open), then ``--only`` the remaining
       checks
     - +24.8 / -36.3 (route stage); -33.8 (sign-off, SS)
     - 0 / -3.09 (route stage); 0 / -0.846 (sign-off)
     - +8.1 (sign-off, FF)
     - 0
     - not reported (the run for it had not ended)
     - 158,583 cells; utilization 68.30% at the floorplan; SLVT 31.78%
     - ``lane_floor.rst``
   * - 51
     - ffec72a, ECO of 4659160 (layout of run 50 to the route stage)
     - ECO and GDS in a copy of the build folder; ``signoff run --only
       slack,electrical``
     - -21.6 (sign-off, SS)
     - 0 / -0.747 (sign-off)
     - +8.1 (sign-off, FF)
     - 0
     -
     - SLVT 31.78%
     - ``lane_floor.rst``
   * - 52
     - ffec72a, ECO of 4659160 (the head's flow; the layout of run 50 to
       the route stage, the ECO stage run again in the main build folder)
     - whole sign-off (``make signoff``: ``signoff run -j 4 --record``,
       05:38 to 09:31 UTC on 2026-12-28, with this layout's views
       committed first): SIGNOFF OPEN, 27 passed, ``slack``,
       ``mutants`` (23 of 30, 76.7%) and ``goals`` (227.72 mW,
       24,951 um2) open on their rows of ``signoff/pending``
     - met / -21.6 (sign-off, SS, lane logic)
     - 0 / -0.747 (sign-off)
     - +7.5 (sign-off, FF)
     - 0
     - 0
     - 158,583 cells; IR 2.09%; power 227.72 mW; SLVT 31.78%
     - ``lane_floor.rst``, ``lane_floor_eco_signoff.txt``
   * - 53
     - c22ba53 (edits: the same RTL before its commit)
     - ``make gds`` from synthesis (23:29 UTC on 2026-12-28 to 00:29 on
       2026-12-29), then ``signoff run --only slack,electrical``: slack
       open, electrical 19 of 19; ``--only drc,lvs,routing,antenna,ir,power``:
       all pass
     - +24.1 / -26.7 (sign-off, SS, lane logic); route stage -42.4
     - 0 / -2.18 (sign-off); route stage -9.97
     - +7.2 (sign-off, FF)
     - 0
     - 0
     - 160,602 cells, 25,128.1 um2; IR 2.15%; SLVT 31.76%
     - ``lane_hunt_floor.rst``, ``lane_hunt_floor_signoff.txt``
   * - 54
     - c22ba53 (edits), ``flow/cts.tcl`` with ``-max_skew 55
       -useful_skew 30``
     - the same from the clock trees on, in a copy of the build folder,
       then ``signoff run --only slack,electrical``
     - -34.3 (sign-off, seg); route stage -55.9
     - -1.87 (sign-off)
     - +7.5 (sign-off, FF)
     - 0
     - 0
     - 158,440 cells; not kept
     - ``lane_hunt_floor.rst``
