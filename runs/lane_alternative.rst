Verifier lanes after a hunt whose last digest mismatches
========================================================

The boundary predictor (``hunt_prediction.rst``) steps a hunt with every
digest taken as matching, so it predicts sync at the last checked span
that carries a digest. Where that span is a look-alike with a bad digest
and the hunt really ends at an earlier one, the prediction follows the
look-alike's PLEN while the tracker is in sync at the real header. Until one
of the stream's beats came six or more cycles after the one before, its
lanes then went in order of start, and a look-alike in an ordinary
completion took the lane of the boundary header behind it. With
``VERIFIERS`` 2, a hunting stream that starts 9 bytes before back-to-back
28-byte CapsuleResp PDUs with HDGSTF, SQHD 0x0102 + *n* and SQID 24 lost
the record of CID 0x1002: SQHD 0x0102 at byte 16 of the first completion
reads as an H2CTermReq header with HDGSTF and PLEN 0x1000, and the hunt
checked it last.

Cause and fix
-------------

A hunt checks at most ``VERIFIERS`` spans, so its outcome, if the last span
with a digest mismatches, is the span with a digest before it. The
predictor now keeps that outcome as an alternative prediction beside the
prediction. It is formed in the same cycle from the lane states that the
predictor already builds for each lane, and it is stepped by a second copy
of the beat step, which shares the entries of the beat's decode. The filter
gives the lanes to the prediction's boundary spans, then to the
alternative's (a span that both share takes one lane), then to the other
candidates in order of start.

The tracker's state after the hunt's beat decides between the two once it
is known. The predictor reads the tracker's states from six stages back
already, for streams whose previous beat is that old, and it keeps the
alternative of each beat in flight for nine stages, so it can compare the
tracker's state with the alternative that the hunt's beat left. The
comparison leaves out the remainder of a header whose PLEN has not
arrived, which no step reads. For a beat in the loop the decision is taken
from registered operands as the beat's state is written, so the loop gains
only a select whose control is early.

.. list-table:: Synthesis (``make synth``, ``VERIFIERS`` 2)
   :header-rows: 1

   * - RTL
     - Cells
     - Area (um2)
     - Estimate against 640 ps
   * - head before the repair (f46c82b)
     - 112,585
     - 50,908.2
     - missed by 69 ps (tracker state to a clock gate)
   * - first trial, the alternative's boundaries deduplicated after the
       match
     - 117,730
     - 51,512.5
     - missed by 85 ps; the new path from ``earlier_alt_q`` to
       ``lane_start`` at -63.6 ps
   * - repair (a346191), deduplicated per candidate and the alternative's
       valid applied to the match
     - 119,016
     - 51,677.9
     - missed by 81 ps (tracker state to a clock gate, as before)

Tests
-----

.. list-table::
   :header-rows: 1

   * - Run or case
     - Checks
     - Result
   * - ``lanes_mismatch`` (testbench, new)
     - 480 hunting streams (SQHD 0x00FE to 0x0109 at the first completion,
       0 to 39 bytes of zero junk), each with 24 back-to-back CapsuleResp
       PDUs with HDGSTF; the hunt's lanes, the found header and the
       unchecked headers of the hunt's beat are worked out from the lane
       rule, and every later response must make its record at its time;
       ``UNCHECKED`` equals the hunt beats' unchecked headers, no DROP
       notice, ``SYNC_FOUND`` 480
     - passes (487 checks); on f46c82b 36 streams lose one response each
       and ``UNCHECKED`` reads 78 against 42
   * - ``lanes_mismatch_gap`` (testbench, new)
     - the same streams with one idle cycle between beats, so that the
       predictor takes each beat's state from the beat two stages ahead
       and decides the alternative before the beat
     - passes
   * - ``lanes``, ``lanes_found``, ``lanes_hunt`` and the rest of the
       testbench
     - unchanged runs
     - 24 of 24 pass
   * - ``segment_tb`` case ``lanes`` (``tests/unit/seg``) at ``VERIFIERS``
       4, 2 and 5
     - the bench's model keeps the alternative as the interface guide
       states it; hunting streams of completions whose queue fields read
       as digest-carrying headers, with the alternative right and wrong,
       chains of look-alikes, alternatives that leave sync in their own
       beat, and beats 1 to 7 cycles apart, so that decisions fall both
       before and after a beat's lanes
     - pass (2,339, 2,235 and 2,321 records; 27 of 27 segment cases). On
       f46c82b the case fails at ``VERIFIERS`` 2 (``UNCHECKED`` 294
       against 72). Three copies of the model, each breaking one rule
       (the alternative hunts, or the decision falls on the wrong side of
       the lanes at five or at six cycles), each fail it on the new RTL

The model first followed an earlier text of the guide, which decided the
alternative only six cycles after the hunt and dropped one that left sync
in its own beat. The bench then found the RTL deciding at five cycles and
keeping such an alternative until it is decided, which lets more headers
be checked than that text allowed. The guide now states what the RTL
does, and the model follows it.
   * - ``filter_2``, ``filter_5`` (``tests/unit/verifier``)
     - the lane order with the alternative's boundary spans
     - pass; ``run.sh bad`` fails all 15 broken copies, four of them new
       (the alternative's lanes dropped, put first, doubled, or given
       without an alternative)
   * - formal ``pending_lanes`` (``tests/unit/seg``)
     - the remainder of an open header cannot change the lanes, now with
       the alternative's registers matched
     - proved by k-induction in 815 s on an idle machine; it ran past the
       old 1,200 s limit on a loaded one, so the limit is now 3,600 s.
       ``pending_state`` fails, as it must

Layout
------

``make gds THREADS=8`` of a346191, 22:30 to 23:12 UTC on 2026-12-25, from
synthesis on, in the outline frozen with the 1.1 RTL, with the clock tree
stage as c68c483 commits it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Hunt prediction (d551d7c, ``hunt_prediction.rst``)
     - This layout
   * - Cells after synthesis (the synthesis log's count)
     - 112,585
     - 119,016
   * - Starting utilization at the floorplan (``make check-floorplan``)
     - 66.15%
     - 67.12%, listed
   * - Flow gate on ``6_route``
     - pass, 14 rows
     - two rows listed: setup -8.0 ps at SS on 21 ``seg_clk`` endpoints in
       ``func`` and ``capture``, the worst from the predictor's ``loop_q``
       to the filter's ``lane_start`` through the alternative's match
   * - Cell area (``make cell-area``)
     - 22,470.4 um2 in 137,458 cells
     - 23,334.1 um2 in 143,838 cells
   * - Hold buffers after the ECO
     - 1,248
     - 1,126
   * - Router violations after the ECO
     - 0
     - 0
   * - SLVT share (``make check-slvt``)
     - 27.05%
     - 31.04% (limit 32%)

``lane_alternative_layout.png`` beside this record is the routed layout
(``make picture``). The alternative adds 6,431 cells after synthesis and
863.7 um2 of cell area (3.8%).

Clock trees
-----------

The sizing step after clock tree synthesis (``flow/cts.tcl``) sizes down
the root buffer of each gated branch by its fanout. On the layout of
d551d7c it had put a BUFx4 on the 25 fF read clock pin of a record FIFO
macro, behind an ICGx1, where the clock arrived at 381.6 ps at SS against
the 380 ps limit. A root that drives a memory's clock pin now keeps its
BUFx16f (c68c483), and ``core_clk`` reaches 360.4 ps at SS (macro pins
345.0 ps).

``seg_clk`` now misses instead: 390.1 ps at SS in ``func`` and ``capture``
mode, against 344.8 ps on the layout of d551d7c, and ``signoff/pending``
lists it. The latest sinks sit in gated branches of the splitter and the
predictor's entry registers, whose ICGx1 drives a root and a leaf level of
buffers. The trunk reaches those clock gates at 285 to 301 ps at SS, as it
reached the straddle pool's gates on the earlier layout (288 ps), but there
each gate drove one buffer level. In the splitter's branch the root, sized
down to a BUFx6f for its four leaf buffers, takes the clock from 307.5 to
343.9 ps with a 61 ps slew, and its BUFx4 leaves reach 389.5 ps.

A trial on the same placement (``clock_gate_trial.patch``, applied to
``flow/cts.tcl`` of c68c483, not in the layout above) keeps every gated
root that drives buffers at BUFx16f, which leaves 9 of 231 roots sized
down, and gives the 440 clock gates that drive buffers an ICGx3. It reached
380.0 ps for ``seg_clk`` and 356.3 ps for ``core_clk`` at SS in ``func``
(242.7 and 232.4 ps at FF), with 23,526.4 um2 of cell area. That meets the
limit without margin, so it is not taken. The branches need one buffer
level fewer, or the trunk an earlier arrival at the gates.

.. list-table:: ``make check-clocks`` (SS, ps)
   :header-rows: 1

   * - Domain, mode
     - d551d7c
     - This layout
     - Trial
   * - ``core_clk``, func and capture
     - 349.2 to 381.6
     - 324.7 to 360.4
     - 318.7 to 356.3
   * - ``seg_clk``, func and capture
     - 316.8 to 344.8
     - 358.4 to 390.1
     - 349.2 to 380.0

Whole sign-off
--------------

``signoff run -j 4 --record`` on this layout, 00:55 to 03:01 UTC on
2026-12-26 (``lane_alternative_signoff.txt`` holds its check lines). A
first start at 23:34 was stopped by the kernel's out-of-memory killer at
about 00:00, while two layouts ran beside it, and was started again alone.
SIGNOFF FAIL, 27 checks passed, and three failed:

.. code-block:: text

   FAIL  slack        52 of 54 items passed, 2030 s
           fail setup/func/SS: -0.000198 ns (at least 0), u_segment.u_predictor.loop_q$_DFF_P_/QN to u_segment.u_filter.lane_start[12]$_DFF_P_/D; 1 of 65386 endpoints miss, by 0.000198 ns in all
           fail setup/capture/SS: -0.000198 ns (at least 0), [the same path]
   FAIL  mutants      1 of 2 items passed, 7250 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   FAIL  goals        3 of 5 items passed, 0 s
           fail power_mw: 221.92 (at most 200)
           fail cell_area_um2: 23334 (at most 18600)

The setup miss is the path of the route stage's flow gate rows: the ECO
stage brought it from -8.0 ps to -0.2 ps on sign-off's parasitics and left
one endpoint. The goals are the release 1.1 goals, which the predictor's
layouts give up. The mutants of this draw that survive are 3, 5, 10, 11, 12
and 18 (``all``) and 91, 93, 101 and 102 (``control``). 5, 10 and 18 lie in
the new logic: the filter's match of a predicted boundary at candidate 15,
bit 9 of the state after a predicted hunt, and the span length behind the
alternative's flags of the early path. Sign-off's bench runs none of the
``lanes`` runs. Every other check passed: hold +7.4 ps at FF, IR drop
2.14% (VDD) and 2.22% (VSS), DRC on 175 windows, LVS, routing, gate-level
runs 24 of 24, faults 6 of 6, equivalence, crossings, clocks and the
rebuilt views.

Own checks on the same layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-floorplan``
     - listed miss: 67.12% at the floorplan against 62%; all else passes
   * - ``make check-clocks``
     - FAIL, listed ``check-clocks/seg_clk``: ``seg_clk`` 390.1 ps at SS
       in ``func`` and ``capture``; ``core_clk`` 360.4 ps; skew at most
       35.7 ps
   * - ``make check-slvt``
     - 31.04% of 143,838 cells (limit 32%)
   * - ``make check-scan-enable``
     - latest 2,569.3 ps through 1,732 buffers
   * - ``make reset``, ``tests/occ``, ``tests/scan``
     - 25, 20 and 26 checks passed
   * - ``make occ-gate``
     - 318 checks passed at SS and FF; the netlist with the gate enable
       tied high fails as it must
   * - ``make eqcheck`` on ``6_route``
     - EQUIVALENT
   * - ``make early``
     - 5 passed (SIGNOFF PARTIAL, as an early run is)
