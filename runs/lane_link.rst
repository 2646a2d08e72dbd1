Verifier lanes after a digest mismatch
======================================

With ``VERIFIERS`` 2, records of ordinary completions were lost after a
header digest mismatched. Two inputs of back-to-back 28-byte CapsuleResp
PDUs with HDGSTF showed it on 4025279:

- A stream in sync whose completion 5 had its PLEN changed after the
  digest was computed. The digest mismatched in beat 5 and the stream
  hunted from beat 6. In beat 6 the lanes went in order of start to
  completion 6 and to its look-alike (SQHD 0x0102 reads as an H2CTermReq
  header at PDU byte 16), both begun before the hunt, so completion 7,
  the header that the hunt guarantees, was not checked and its record was
  lost with no counter showing it.
- A mismatch in sync at completion 1, and a capture that starts 12 bytes
  into a completion, whose look-alike the hunt checked first. In both the
  prediction took the mismatching header as good and followed its PLEN,
  while the tracker found sync at a later completion. At line rate the
  prediction stayed on that wrong chain, the lanes went in order of start,
  and a look-alike took the lane of completion 7 (input A) or completion 4
  (input B), which counted in ``UNCHECKED``.

Cause and fix
-------------

The prediction can only assume that every checked digest matches: the
verifiers' results reach the tracker five stages after the lane choice. A
stream in sync, however, finds each boundary at the end of the PDU before
it. The filter now marks each candidate that the PLEN of a plausible
header earlier in the window reaches (a linked span, from headers at
window positions 21 to 80 that are in the stream's tail), and the order
lanes take the linked candidates first and the others after them, each in
order of start, held in order of start. The prediction's and the
alternative's boundary spans still come first. The tracker's hunt takes
the good lane that starts last, as the interface guide states, rather than
the good lane with the highest index, which differs once boundary lanes
come ahead of earlier-starting order lanes.

The lane stage was the worst path of the previous layout (-0.2 ps at
sign-off, ``loop_q`` to ``lane_start``). The filter now matches the
predicted boundaries against both states that the predictor may give,
that of its loop and that of an earlier beat, and selects between the two
lane sets at the lane registers, so ``loop_q`` no longer leads the match.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Run or case
     - Checks
     - Result
   * - ``lanes_digest_error`` (testbench, new)
     - the in-sync mismatch above and 336 more streams (12 SQHD values
       from 0x00FE, 28 offsets, the broken completion at 3 to 7); the
       hunt's lanes and header are worked out from the lane rule, and
       every completion before the broken one and from the found one on
       must make its record at its time; ``UNCHECKED`` equals the hunt
       beats' unchecked headers
     - passes, 0 of 337 streams lose a record, 0 unchecked; on 4025279
       51 of 337 streams lose one
   * - ``lanes_resync`` (testbench, new)
     - inputs A and B above, 324 captures that start 1 to 27 bytes into a
       completion and 72 streams with the broken completion at 1 to 6
       (SQHD 0x00FE to 0x0109); the base cases' hunts must find
       completions 3 and 1
     - passes, no record lost, 0 unchecked; on 4025279 input A loses
       completion 7 and ``UNCHECKED`` reads 1
   * - ``lanes_mismatch``, ``lanes_mismatch_gap``
     - the 480 hunting streams of ``lane_alternative.rst``, with the
       hunt's lanes worked out from the new lane order
     - pass, 0 of 480 streams lose a record and 0 headers go unchecked
   * - the same four runs with ``VERIFIERS`` 3, 4 and 5 (copies of the RTL
       with the parameter's default changed, ``RTL_DIR``)
     - as above
     - pass at each: 0 records lost, 0 headers unchecked, all 8 runs of
       the list (``lanes``, ``lanes_found``, ``lanes_hunt`` too)
   * - ``filter_2``, ``filter_5`` and ``run.sh bad`` (``tests/unit/verifier``)
     - the order lanes one stage before the lanes, both predictor views
       with a decoy in the one not selected, a directed case in which a
       header at byte 21 links a candidate past the first ``VERIFIERS``
     - 6 of 6 pass, 21 of 21 broken copies caught (new: linking off, the
       tail ignored, the others' count uncapped, the wrong view); the
       filter of 4025279 fails 630 of 61,890 checks
   * - ``segment_tb`` (``tests/unit/seg``), ``test_hunt_order``
     - a boundary lane and a later look-alike with a good digest, where
       the hunt must take the later start
     - 32 of 32 simulation and 8 of 8 formal cases pass; the tracker of
       4025279 fails the case (96 capsule records for 88)

Layout
------

``make gds THREADS=8`` of 6f7e435, 15:07 to 15:55 UTC on 2026-12-26, from
synthesis on, in the outline frozen with the 1.1 RTL. The ECO stage was
then run again with the ``flow/eco.tcl`` of 3ad8eef (``make gds`` redid
only the ECO and the GDS, 16:29 to 16:41 UTC).

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane alternative (a346191, ``lane_alternative.rst``)
     - This layout
   * - Cells after synthesis (the synthesis log's count)
     - 119,016
     - 123,678
   * - Synthesis estimate against 640 ps
     - missed by 81 ps
     - missed by 55 ps (tracker state to a clock gate)
   * - Utilization after placement
     - 67.12% at the floorplan
     - 69.7% after detailed placement
   * - Setup at the route stage, SS, ``seg_clk``
     - -8.0 ps, 21 endpoints
     - -24.7 ps, 312 endpoints (TNS -1.94 ns)
   * - ECO's own figure after its setup repair
     - -0.2 ps at sign-off
     - -15.9 ps, 23 endpoints (TNS -0.151 ns)
   * - Cells, cell area, hold buffers after the ECO
     - 143,838; 23,334.1 um2; 1,126
     - 150,561; 23,809.7 um2; 1,370

Two trials on the way were dropped. A layout with the filter's boundary
match written as constant compares of the state's count and remainder (no
sum ahead of the match) ended the route stage's repair at -27.1 ps
against -32.7 ps here (the route logs' figures), but its repair had put
36.4% of the cells in SLVT, and it was not taken further. A layout whose synthesis left the predictor's and
the tracker's loop state registers ungated (their clock gate and root
buffer launch them about 30 ps after their neighbours) ended the clock
tree stage at -139.5 ps on 1,426 endpoints and the route stage at
-142.5 ps, against -43.8 ps after the clock trees here, and was stopped.
Neither change is in the tree.

Timing closure
--------------

The route stage left paths of three kinds: the beat registers to the
per-offset operands of the predictor and the tracker (an add of PLEN and
offset ahead of a compare, about 20 endpoints each), the tracker's state
history to the predictor's earlier flags, and the lane loop from the
predictor's state registers to ``lane_start``. Between branches of the
``seg_clk`` tree the launch reads about 335 ps and the capture about
287 ps at SS with the 5% derates, so the tree's depth costs about 30 ps
after pessimism removal on every such path.

The ECO stage repairs against sign-off's parasitics. Its repair cannot
touch the scan flops, which are dont_use, and the first ECO left an
``alt_q`` flop in LVT (70 ps from clock to output) at the head of the
worst path. The ECO now moves the scan flops at either end of the paths
under its margin to SLVT first (754 flops), then repairs, then moves SLVT
logic cells with 80 ps or more of setup slack back to LVT, most slack
first, until SLVT holds at most 31.8% of the cells (1,311 cells; the
repair had taken the share to 32.67%).

.. list-table:: Sign-off's slack check (``--only slack,electrical``) after each ECO
   :header-rows: 1

   * - ECO
     - Setup at SS, func and capture
     - Hold
   * - repair alone (``flow/eco.tcl`` of 4025279)
     - not run at sign-off; the ECO's own figure -18.6 ps, 140 endpoints
     -
   * - scan flops of the worst path per endpoint to SLVT
     - -17.2 ps, 23 endpoints
     - +7.6 ps
   * - the same, and SLVT logic with slack back to LVT
     - -17.5 ps, 29 endpoints
     -
   * - flops of up to eight paths per endpoint (3ad8eef)
     - -16.4 ps, 30 endpoints (the whole sign-off below)
     - +7.3 ps

Own checks on the same layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-floorplan``
     - listed miss: 67.68% at the floorplan against 62%; all else passes
   * - ``make check-clocks``
     - PASS in every mode and corner: ``core_clk`` 372.1 ps and
       ``seg_clk`` 356.5 ps of insertion at SS in ``func`` and
       ``capture``, skew at most 31.5 ps; macro clock pins at most
       356.3 ps. The row ``check-clocks/seg_clk`` (390.1 ps on the layout
       of a346191) is removed
   * - ``make check-slvt``
     - 31.77% of 150,561 cells (limit 32%)
   * - ``make check-scan-enable``
     - latest 2,885.4 ps through 1,747 buffers (limit 10,240 ps)
   * - ``make reset``, ``tests/occ``, ``tests/scan``
     - 25, 20 and 26 checks passed
   * - ``make occ-gate``
     - 318 checks passed at SS and FF; the netlist with the segment gate's
       enable tied high fails 84 windows, as it must
   * - ``make eqcheck`` on ``6_route``
     - EQUIVALENT (39 s)

Whole sign-off
--------------

``signoff run signoff/puffbird_cpe.toml -j 4 --record``, 17:13 to 19:26 UTC
on 2026-12-26, on the layout of 6f7e435 with the ECO of 3ad8eef (excerpt in
``lane_link_signoff.txt``). SIGNOFF FAIL: 27 checks passed, ``slack`` is
open on its two ``signoff/pending`` rows, and ``mutants`` and ``goals``
failed.

.. code-block:: text

   OPEN  slack        52 of 54 items passed, 2523 s
           fail setup/func/SS: -0.016445 ns (at least 0), u_segment.g_beat[10].g_inverted.beat_n_q[52]$_DFF_P_/QN
             to u_segment.u_tracker.g_flags[2].operands_q[17]$_DFFE_PP_/D; 30 of 65514 endpoints miss, by 0.1836 ns in all
           fail setup/capture/SS: [the same path and figures]
   FAIL  mutants      1 of 2 items passed, 7775 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   FAIL  goals        3 of 5 items passed, 0 s
           fail power_mw: 221.51 (at most 200)
           fail cell_area_um2: 23810 (at most 18600)

Hold is +7.3 ps at FF, IR drop 2.35% (VDD) and 2.54% (VSS); DRC, LVS,
routing, gate-level runs (24 of 24), equivalence, crossings, clocks,
electrical, faults (6 of 6) and the rebuilt views passed. The mutants that
survive are 3, 10, 11, 12, 18, 28 and 30 (``all``) and 91, 93, 101 and 102
(``control``). 28 (a lane of the filter's views always valid) and 30 (the
PLEN decode of a link source) lie in the new logic, and sign-off's bench,
capped at 12 runs, runs none of the ``lanes`` runs; 5 is caught in this
draw. The goals are the release 1.1 goals, which the lane logic gives up.

What is still open
------------------

- Setup at SS misses by 16.4 ps on 30 endpoints. The worst paths are
  feed-forward (the beat registers to the per-offset operands, whose add
  of PLEN and offset could move a stage earlier) and the lane loop, which
  this layout's ECO could not close. Two trials on the RTL and synthesis
  side did not help (above).
- The mutants score is 76.7% against 85%, with survivors in the lane logic
  that only the project's own ``lanes`` runs and unit benches reach.
- The 1.1 goals of power and cell area, and the starting utilization of
  62% (67.68%).
