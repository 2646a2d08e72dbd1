Verifier lanes after a hunt: the predictor steps the hunt
=========================================================

The boundary predictor (``lane_repair.rst``) stepped a hunting stream as
still hunting, because it took no hunt as finding a header. For a beat one
to five cycles after the stream's previous one it starts from its own
prediction, so a stream that had found sync by hunting kept the lane order
of start until one of its beats came six or more cycles after the one
before, which at line rate never happens. A look-alike header in ordinary
completions then took the lane of the boundary header behind it. With
``VERIFIERS`` 2, a hunting stream that finds back-to-back 28-byte
CapsuleResp PDUs with HDGSTF, SQHD *n* and SQID 24 loses the response
behind the look-alike at SQHD 6 (completion 7 when the stream starts at
the first completion).

Cause and fix
-------------

A hunting stream's lanes are the candidates in order of start, and the
tracker finds sync at the last lane whose digest matches, if the span's
bytes before the beat arrived since the hunt began. With every digest
taken as matching, the predictor can find the same header: the last lane
with a digest. The state after the beat is then the one of a boundary at
that header, which takes its PLEN and, when the next boundary falls in the
same beat, the predictor's entry at that offset.

The first trial did this in the existing lane stage. The filter counts
the candidates in order of start in the same cycle as the lane choice, so
the hunt's state waited for the count, a 24-way selection of the lane's
PLEN and a 32-way selection of an entry before the loop's register.
Synthesis put that path 238 ps over the 640 ps clock (``candidate_q`` to
the predictor's ``history_q``), and missed the clock by 244 ps in all.

The repair gives the lane choice a stage of its own
(``FILTER_LANE_LATENCY`` 3). The filter counts the candidates in order of
start a cycle ahead and registers the first ``VERIFIERS`` of them with
their PLEN, taken from the window a stage on, together with the
candidates. In the next cycle the predictor steps the beat, the hunt
included, and the filter matches the predicted boundaries against the
registered candidates and picks the lanes. The predictor's decode moves
one stage later with it, so it still steps each beat four stages ahead of
the tracker, and the window keeps one more raw stage for the verifiers.
The segment pipeline is one stage longer, so a record reaches the FIFO one
``seg_clk`` cycle later and a stream's state stays in the pipeline for
nine cycles instead of eight.

.. list-table:: Synthesis (``make synth``, ``VERIFIERS`` 2)
   :header-rows: 1

   * - RTL
     - Cells
     - Area (um2)
     - Estimate against 640 ps
   * - head before the repair (f0aee3c)
     - 106,994
     - 49,888.6
     - missed by 25 ps (egress)
   * - first trial, hunt in the lane stage
     - 112,460
     - 50,462.9
     - missed by 244 ps (``candidate_q`` to ``history_q``)
   * - repair, lane choice a stage later
     - 111,510
     - 50,614.9
     - missed by 22 ps (tracker state to a clock gate)

Both later rows include the record FIFO's wait for the cleared pointer
(``flush_ratio.rst``), which adds one flop.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Run or case
     - Checks
     - Result
   * - ``lanes_hunt`` (testbench, new)
     - 40 streams with no history, 0 to 39 bytes of junk, then 24
       back-to-back CapsuleResp PDUs with HDGSTF and SQHD *n*, one beat per
       cycle; every response from the one the hunt finds makes its record
       at its time, ``UNCHECKED`` 0, no DROP notice, ``SYNC_FOUND`` 40
     - passes; on the head before the repair it fails at stream 301 (no
       junk), where the record of CID 0x0307 is missing
   * - ``lanes_found`` (testbench)
     - the runs of ``lanes`` back to back from the header that the stream
       found by hunting
     - passes; it was a listed miss before the repair
   * - ``lanes``, ``hunt``, ``hunt_idle``, ``boundaries``, ``workload``
     - unchanged runs
     - pass
   * - ``segment_tb`` case ``lanes`` (``tests/unit/seg``), at
       ``VERIFIERS`` 4, 2 and 5
     - the bench's model predicts a hunt as the RTL does; look-alike
       headers after digest errors and gaps
     - pass (40 of 40 cases of the suite); with the model that took no
       hunt as found, the repaired RTL made one record more and counted one
       ``UNCHECKED`` less than the model, so the case fails on either side
       of the repair. Sign-off's new mutant survivor 10 (bit 9 of the state
       after a found hunt read as 1) fails it (``tests/unit/seg/mutants.sh``)
   * - ``filter_2``, ``filter_5`` (``tests/unit/verifier``)
     - as before, with the predicted state applied a cycle later, and in
       every cycle the lanes in order of start checked against the window
       (their PLEN) and against the lanes of a hunting beat
     - pass; ``run.sh bad`` adds a copy whose PLEN comes from one byte too
       far on, which fails

Layout
------

``make gds THREADS=8`` of d551d7c, 16:07 to 16:46 UTC on 2026-12-25, from
synthesis on, in the outline frozen with the 1.1 RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Boundary predictor (f0aee3c, ``lane_repair.rst``)
     - This layout
   * - Utilization at the floorplan (``make check-floorplan``)
     - 64.73%
     - 66.15%
   * - Global routes, setup before and after the repair
     - -79.8 / +6.9 ps
     - -71.3 / +1.3 ps (the predictor's operand registers, now fed from
       the window a stage on)
   * - Flow gate on ``6_route``
     - pass
     - pass, 14 rows, no miss
   * - Sign-off slack after the ECO, setup at SS / hold at FF
     - +12.4 / +7.6 ps
     - +16.4 / +8.1 ps
   * - Cell area (``make cell-area``)
     - 21,151.8 um2 in 130,718 cells
     - 22,470.4 um2 in 137,458 cells
   * - Hold buffers after the ECO
     - 1,349
     - 1,248
   * - Router and antenna violations
     - 0 / 0
     - 0 / 0

``hunt_prediction_layout.png`` beside this record is the routed layout
(``make picture``). The extra lane stage, the window's extra raw stage and
the hunt's logic add 1,318.6 um2 of cell area (6.2%) and 6,740 cells.

Whole sign-off
--------------

``signoff run -j 3 --record`` on this layout, 17:02 to 19:39 UTC
(``hunt_prediction_signoff.txt`` holds its check lines): SIGNOFF FAIL, 28
checks passed, and two failed:

.. code-block:: text

   FAIL  goals        3 of 5 items passed, 0 s
           fail power_mw: 219.98 (at most 200)
           fail cell_area_um2: 22470 (at most 18600)
   FAIL  faults       5 of 6 items passed, 196 s
           fail missing_reset: the command exited with 1 and did not print 'out_data in all 16 offers: FAIL'

The goals are the release 1.1 goals, which the predictor's layouts give
up (207.93 mW and 21,152 um2 on the layout of ``lane_repair.rst``). The
planted missing reset was caught: the reset test failed 2 of its 25
checks on it, but its message now counts 19 offers, where the expected
message of ``signoff/handoff.toml`` named 16. With that message updated,
``signoff run --only faults`` passed 6 of 6 (191 s). Every other check
passed: setup +16.4 ps at SS and hold +8.1 ps at FF in every mode, IR drop
2.16% (VDD) and 2.43% (VSS), DRC on 175 windows, LVS, routing, gate-level
runs 24 of 24, mutants (survivors 4, 10, 11, 12, 91, 93, 96, 101 and 102;
10 is new and the segment bench's ``lanes`` case fails on it), equivalence,
crossings, clocks and the rebuilt views.

Own checks on the same layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-floorplan``
     - listed miss: 66.15% at the floorplan against 62%; all else passes
   * - ``make check-clocks``
     - FAIL: ``core_clk`` 381.6 ps of insertion at SS in ``func`` and
       ``capture`` mode, at a memory clock pin, against 380 ps (359.9 ps on
       the layout of ``lane_repair.rst``); skew at most 32.4 ps; every other
       domain, mode and corner passes
   * - ``make check-slvt``
     - 27.05% of 137,458 cells (limit 32%)
   * - ``make check-scan-enable``
     - latest 3,003.6 ps through 1,705 buffers
   * - ``make reset``, ``tests/occ``, ``tests/scan``
     - 25, 20 and 26 checks passed
   * - ``make occ-gate``
     - 318 checks passed at SS and FF; the netlist with the gate enable
       tied high fails 84 windows
   * - ``make eqcheck`` on ``6_route``
     - EQUIVALENT
   * - ``make early``
     - 5 checks passed (early sign-off on ``4_place``)

Not done on this layout: a release run, DRC draws beyond the default
seed, and a repair of the ``core_clk`` insertion delay.
