Verifier lanes where the hunt's header is not linked
===================================================

With ``VERIFIERS`` 2, records were still lost on f441044 after a header
digest mismatched in sync, where no plausible header's PLEN reaches the
header that the hunt guarantees:

- A stream in sync whose completion 7 had its PLEN changed after the
  digest was computed, with a CapsuleCmd look-alike at byte 156 and
  completion 7's own look-alike at byte 212. The hunt began with beat 7,
  and the lanes of beat 7 went in order of start to the two look-alikes,
  both begun before the hunt, so completion 8 (bytes 224 to 251) was not
  checked. No counter showed the loss.
- The same after a C2HData PDU whose header mismatched, with two
  look-alikes in its 12 payload bytes: completion 2, the first header of
  the hunt, lost its check to them.

Cause and fix
-------------

The filter counted a candidate as present when its start lay in the
stream's tail, but after a mismatch the tail holds bytes from before the
hunt, which the tracker's hunt cannot take. Linked spans, which come
first, did not help where the guaranteed header is not linked.

The order lanes now take the linked spans and then only those other spans
whose bytes all arrived since the stream's latest possible loss of sync.
For a stream in hunt that point is where the hunt began. For a stream in
sync it is the start of the beat after the one in which its last header
span ended, because the prediction takes that header's digest as matching
while it may have mismatched, or where the hunt that found sync began.
The predictor keeps this count with each state in its loop and history.

The point is known only as the predictor steps the beat before, so the
filter cannot wait for it. The predictor gives two points two stages
ahead of its loop: one that assumes that the beat before closed no span
and the one before that did (recent), and one that assumes neither did
(older). The filter registers a candidate set for each with the
candidate register and counts lanes for them and for the beat's own start
(new), with the same prefix networks as before. At the order stage the
predictor picks recent or older by a register and forms its hunt for that
set and for the beat's start, choosing between the two results at the end
of its loop. The filter's lane stage takes the same set. Each order lane
also carries the offset of the next boundary, added in the count stage,
so that the predictor's hunt no longer adds PLEN and start in its loop.

A first form of the fix gave every stale span a lane after the fresh ones
(four classes in each prefix network); its trial placement missed by
196 ps and was dropped. A second form kept stale linked spans out as
well; the testbench showed two more streams of ``lanes_chain`` losing a
record with it, where a prediction on a look-alike chain closed a span in
the beat in which the tracker found sync, so linked spans keep their
lanes from any floor.

Open
----

The second fault of the same traffic is not repaired (design review F7).
After a mismatch in sync, or a hunt whose checked spans all mismatch, the
prediction follows a chain that the tracker does not follow while the
stream's beats come within five cycles. Where a look-alike's PLEN links it
to a later look-alike (a CID of 28, 56 or 84 in a completion), the linked
look-alikes take the lanes of the tracker's boundaries. The verifiers'
results reach the tracker after the lanes of the stream's next four beats
are chosen, so the prediction cannot follow the tracker there. The run
``lanes_chain`` is a listed miss (``bench/lanes_chain``).

Where the prediction's chain ends a header span or meets a header that is
not plausible after the tracker's hunt began, the prediction's point of
possible loss lies after the hunt's start, and a span that is not linked
and starts between the two gets no check. The interface guide states this
with the guarantee's exceptions. No run of the testbench covers it.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Run or case
     - Checks
     - Result
   * - ``lanes_hunt_tail`` (testbench, new)
     - the two inputs above and 114 more streams: the CapsuleCmd
       look-alike one to three completions before the broken one, short
       look-alikes of three types and eight lead-in lengths; data PDUs of
       12 to 28 payload bytes with look-alike pairs at three offsets; from
       the guaranteed header on every record must appear, ``UNCHECKED``
       0, no DROP notice
     - passes, 0 of 116 streams lose a record; on f441044 62 of 116 do
       (completion 8 and completion 2 of the two inputs)
   * - ``lanes_chain`` (testbench, new)
     - the in-sync mismatch at completion 1 with CID 28 on completion 5,
       the capture from byte 12 with CID 56 on completion 1, and 132 more
       streams over SQHD and the CIDs 28, 56 and 84
     - fails, listed: 13 of 134 streams lose a record to ``UNCHECKED``,
       the same 13 as on f441044
   * - the whole testbench (``tests/bench/run.sh``)
     - the 27 runs before, and the two new ones
     - 28 passed, ``lanes_chain`` a listed miss
   * - the nine lanes runs and the four-state run with ``VERIFIERS`` 3, 4
       and 5 (copies of the RTL with the parameter's default changed,
       ``RTL_DIR``)
     - as above
     - 10 of 10 pass at each, ``lanes_chain`` too (0 of 134 streams lose
       a record), as the fault report gives for ``VERIFIERS`` 5
   * - ``filter_2``, ``filter_5`` and ``run.sh bad`` (``tests/unit/verifier``)
     - the three candidate sets and the two picks against a model of the
       rule, both order sets every beat with their offset; the bench fails
       on a zero coverage count
     - 6 of 6 pass; 47 of 47 broken copies fail the bench (new: each
       floor ignored, the floors swapped, the compare off by one, the
       picks inverted or ignored, linked spans masked by a floor, the
       offset one byte off)
   * - ``tests/unit/seg``
     - the segment benches at ``VERIFIERS`` 2, 4 and 5, and the formal
       tasks; the miter ``pending_remain`` matches the new registers and
       feeds both filters the clean predictor's floors, with an assertion
       that the mutant's are equal
     - 39 of 40 cases pass in the suite; ``pending_lanes`` ran past
       2,490 s with the mutant's filter on its own floors and was stopped,
       and in the committed form it is proved by k-induction in about
       2,480 s on a loaded machine (the suite's sby file, run alone)

Layout
------

``make gds THREADS=8`` of ffec72a, 22:22 to 23:16 UTC on 2026-12-27, from
synthesis on, in the outline frozen with the 1.1 RTL. The ECO stage's move
of SLVT cells back to LVT, a single pass at 80 ps of slack, found too few
cells on this larger netlist and left SLVT at 33.21% (``make check-slvt``
failed), so the stage was run again with the rounds of 8ae2886 (23:24 to
23:29). The sign-off of that layout found a counter path of the segment
side missing by 33.8 ps, all of its cells in LVT: a round swapped cells on
the slacks of its start, and cells of one path added their delays. The ECO
of 4659160 reads each cell's slack again before its swap; its layout was
built in a copy of the build folder (00:38 to 00:42 UTC on 2026-12-28) and
had ``signoff run --only slack,electrical`` only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 6f7e435, ECO of 3ad8eef (``lane_link.rst``)
     - This layout (ECO of 8ae2886)
   * - Cells after synthesis (the synthesis log's count)
     - 123,678
     - 127,104
   * - Synthesis estimate against 640 ps
     - missed by 55 ps
     - missed by 88 ps (beat registers to the predictor's operands)
   * - Utilization at the floorplan (``make check-floorplan``)
     - 67.68%
     - 68.30%
   * - Setup after the clock trees, SS, ``seg_clk``
     - -43.8 ps
     - -46.3 ps, 447 endpoints (``core_clk`` -33.8 ps on 5)
   * - Setup at the route stage, SS, ``seg_clk``
     - -24.7 ps, 312 endpoints (TNS -1.94 ns)
     - -36.3 ps, 312 endpoints (TNS -3.09 ns), worst from the filter's
       order registers through the predictor's hunt to its flags, with
       the capture clock 51 ps ahead of the launch
   * - ECO's own figure after its setup repair
     - -15.9 ps, 23 endpoints
     - -21.2 ps, 75 endpoints (from -26.4 ps on 200)
   * - SLVT after the ECO (``make check-slvt``)
     - 31.77%
     - 31.78% of 158,583 cells (36.2% before the moves to LVT)
   * - Setup at sign-off, SS
     - -16.4 ps, 30 endpoints
     - -33.8 ps, 106 endpoints (0.846 ns in all); with the ECO of 4659160
       -21.6 ps, 100 endpoints (0.747 ns), all in the lane logic
   * - Hold at sign-off, worst (FF)
     - +7.3 ps
     - +8.1 ps
   * - Static IR drop, VDD / VSS
     - 2.35% / 2.54%
     - 2.01% / 2.09%
   * - ``core_clk`` / ``seg_clk`` insertion at SS (``make check-clocks``)
     - 372.1 / 356.5 ps
     - 380.9 / 345.4 ps: ``core_clk`` misses the 380 ps limit, listed

Sign-off
--------

The sign-off of this layout (``signoff run -j 4 --record``, from 23:39 UTC
on 2026-12-27) was killed by the kernel for want of memory at 01:03, while
the ECO of 4659160 was built and timed in a copy of the build folder and
the project's own checks ran beside it. By then 20 checks had reported:
``slack`` open (above), ``rebuilt`` failed on the views of 6f7e435, which
were committed before this layout's views (9 of 9 pass with them,
``signoff run --only rebuilt``), and 18 passed, among them LVS 7 of 7, the
bench 17 of 17, equivalence 6 of 6, electrical 19 of 19 and IR drop. A run
of the remaining checks (``--only``, from 01:32) had not reported when this
record was written, so DRC, routing, the gate-level runs, the mutants, the
goals and the planted faults were not measured on this layout, and
``runs/signoff.csv`` still holds the figures of the layout of 6f7e435.
``lane_floor_signoff.txt`` holds the check lines.

The project's own checks on this layout: ``make check-floorplan`` passes
with utilization listed (68.30%), ``make check-clocks`` fails on the
``core_clk`` tree (380.9 ps against 380 ps, listed; skew 40.6 ps),
``make check-slvt`` passes (31.78%), ``make check-scan-enable`` passes
(3,010.0 ps through 1,816 buffers), ``make reset`` 25, ``tests/occ`` 20 and
``tests/scan`` 26 checks pass, ``make occ-gate`` passes 318 checks and fails
84 windows on the bad netlist, as it must, and ``make eqcheck`` on the route
netlist is EQUIVALENT. The cell area is 24,951.5 um2 in 158,583 cells
(``scripts/cell_area.py``), against 23,809.7 um2 on the layout of 6f7e435.

Whole sign-off of the head's layout
-----------------------------------

The head's flow rebuilt the ECO stage of 4659160 on this layout in the
main build folder (05:30 to 05:35 UTC on 2026-12-28), its hand-off views
were written and committed (a890788), and ``make signoff`` ran the whole
sign-off alone on the machine (``signoff run -j 4 --record``, 05:38 to
09:31 UTC) and then the project's own checks. It ends in SIGNOFF OPEN
with 27 checks passed and ``slack``, ``mutants`` and ``goals`` open on
their rows of ``signoff/pending``. ``lane_floor_eco_signoff.txt`` holds
the check lines.

.. list-table::
   :header-rows: 1

   * - Check or figure
     - Result
   * - ``slack``: setup at SS, func and capture
     - -21.6 ps on 100 of 66,391 ``seg_clk`` endpoints (0.747 ns in all):
       the lane loop from the predictor's history to ``lane_span`` and
       ``lane_start`` (-21.6 ps), the hunt's floor pick to the
       predictor's flags and seen count (-20.8 ps), the beat registers to
       the predictor's per-offset operands (-18.4 ps); shift and the
       other corners met (TT +109.2 ps, FF +149.1 ps in func)
   * - ``slack``: hold
     - +7.5 ps worst (FF), +26.3 ps at SS
   * - ``mutants``
     - 23 of 30 caught (76.7%, at least 85); survivors 3, 9, 11, 12, 18,
       28 and 29
   * - ``goals``
     - power 227.72 mW (at most 200), cell area 24,951 um2 (at most
       18,600); die area and the bench figures pass
   * - ``ir``
     - 2.01% VDD, 2.09% VSS
   * - DRC, LVS, routing, gate-level runs, faults
     - 3 of 3, 7 of 7, 6 of 6, 24 of 24, 6 of 6
   * - ``rebuilt``
     - 9 of 9 with this layout's views committed

The project's own checks after that run: ``make check-clocks`` fails on
the ``core_clk`` tree (380.9 ps against 380 ps, listed; ``seg_clk``
345.4 ps, skew 40.5 ps), ``make check-slvt`` passes (31.78%), ``make
check-scan-enable`` passes (3,010.8 ps through 1,816 buffers),
``tests/occ`` 20 and ``tests/scan`` 26 checks pass, and ``make occ-gate``
passes 318 checks (``occ/gate.rst``).
