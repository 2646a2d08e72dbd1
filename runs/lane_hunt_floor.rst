Verifier lanes where the prediction moved the point of possible loss
====================================================================

On ffec72a the header that the hunting guarantee names was lost, at every
``VERIFIERS`` from 2 to 5, where the boundary prediction went wrong and its
chain met bytes that are not a plausible header:

- A stream in sync whose C2HData PDU had its PLEN changed from 56 to 36
  after the digest was computed. The data PDU's digest mismatched in beat 1
  and the hunt began with beat 2. The prediction took the digest as
  matching, followed the PLEN of 36 into the zero payload and began its own
  hunt at beat 3. Completion 1 (bytes 84 to 111) got no lane in beat 3,
  though both lanes were free, and the hunt found completion 2 in beat 4.
- A stream with no history whose first bytes read as a C2HData header with
  PLEN 40 and a digest that mismatches. The prediction took that span as
  found, followed its PLEN into zeros and hunted from beat 2. Completion 0
  (bytes 52 to 79) got no lane in beat 2.

No counter showed either loss.

Cause and fix
-------------

The predictor's count of the bytes seen since the latest possible loss of
sync restarts where its own chain closes a header span or begins a hunt. Where
the chain is wrong, that point lies after the start of the tracker's hunt,
and the filter gave no lane to a span that is not linked and starts before
it. A single point cannot serve both this case and the case of
``lane_floor.rst``, where spans begun before the hunt take the lanes of the
hunt's first header: only the tracker, five cycles later, knows which of the
stream's checked digests mismatched.

The filter now ranks the spans that are not linked in two classes. Those
whose bytes all arrived since the predicted point (fresh) come first, as
before, and then every other span that ends in the beat (stale), each class
in order of start. A stale span got no lane before. Each candidate set takes
a third prefix network, and the lane count of a group adds the stale spans
chosen before it. The predictor's hunt reads the same order lanes, and its
rule still holds, because a stale span starts before every fresh one.

Where the prediction has moved its point past the hunt's start, a span that
the hunt can take and that starts before that point can still lose its lane
to ``VERIFIERS`` linked or fresh spans that end in the same beat. A
predicted chain reaches a later header span only at a plausible header, so
after a wrong prediction that takes payload that reads as a header at a
predicted boundary, which the guarantee already excepts. The interface
guide states the case.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Run or case
     - Checks
     - Result
   * - ``lanes_hunt_floor`` (testbench, new)
     - the two inputs above, 32 more streams of the data PDU kind (payload
       of 14, 20, 28 and 39 bytes, eight lead-in lengths, four SQHD bases)
       and 40 more of the capture kind (PLEN 32 to 48, eight lead-ins);
       from the guaranteed header on every record must appear,
       ``UNCHECKED`` and ``FIFO_DROP`` 0, no DROP notice
     - passes at ``VERIFIERS`` 2, 3, 4 and 5 (RTL copies with the default
       changed), 0 of 74 streams lose a record; on the RTL of 37d5c49, 37
       of 74 do at ``VERIFIERS`` 2 and the same 37 at 5 (completion 1 of
       input A in beat 3, completion 0 of input B in beat 2), with
       ``UNCHECKED`` and ``FIFO_DROP`` at 0. The testbench's model stops
       following a beat at a digest mismatch, where the block follows the
       rest of the beat from the discarded header's PLEN, so the run adds
       the 16 ``SYNC_LOST`` counts of the streams whose zero header at that
       boundary completes in the failing beat, and requires exactly 16
   * - the lanes runs of the testbench (``lanes`` to ``lanes_chain``)
     - as before
     - at ``VERIFIERS`` 2, 8 passed and ``lanes_chain`` a listed miss with
       the same 13 of 134 streams (``lanes_hunt_tail`` 0 of 116); at 3, 4
       and 5 all ten lanes runs pass, ``lanes_chain`` included
   * - ``tests/unit/verifier``
     - the filter bench's model ranks linked, fresh and stale spans; it
       counts beats where a stale span holds a lane and beats where one is
       left out beside a fresh one, and fails on a zero count
     - 6 of 6 pass; 58 of 58 broken copies fail (new: stale spans get no
       lane, go first, go with the fresh ones by start, are counted twice
       when linked, are not capped, or ignore the fresh ones); the filter
       of 37d5c49 fails the bench at ``VERIFIERS`` 2 and 5
   * - ``tests/unit/seg``
     - unchanged
     - 39 of 39 cases pass (``pending_lanes`` not run). The segment bench's
       lane model takes linked spans and then every other span by start,
       and reads no floor, so a beat where a stale span displaces a fresh
       one is not checked there; its traffic had no such beat

Layout
------

``make gds`` of c22ba53 (the same RTL as a working tree before its
commit), 23:29 UTC on 2026-12-28 to 00:29 on 2026-12-29, from synthesis on,
in the outline frozen with the 1.1 RTL, with the flow and ECO of the head
unchanged. ``signoff run --only slack,electrical`` on it (00:30 to 00:53)
and a second run of ``--only drc,lvs,routing,antenna,ir,power`` (02:35 to
03:28) are in ``lane_hunt_floor_signoff.txt``: DRC 3 of 3, LVS 7 of 7,
routing 6 of 6, IR drop 2.15% on VDD and 2.02% on VSS, and the power
check 5 of 5 pass. The whole sign-off has not run on this layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - ffec72a, ECO of 4659160 (``lane_floor.rst``)
     - c22ba53
   * - Cells after synthesis
     - 127,104
     - 130,353
   * - Synthesis estimate against 640 ps
     - missed by 88 ps
     - missed by 74 ps (the tracker's history to a clock gate enable)
   * - Utilization at the floorplan (``make check-floorplan``)
     - 68.30%
     - 68.71%
   * - Setup after the clock trees, SS, ``seg_clk``
     - -46.3 ps
     - -69.2 ps, 1,376 endpoints (the filter's order registers through the
       predictor's hunt, capture clock 48 ps ahead of the launch)
   * - Setup at the route stage, SS, ``seg_clk``
     - -36.3 ps, 312 endpoints (TNS -3.09 ns)
     - -42.4 ps, 739 endpoints (TNS -9.97 ns), worst from the filter's
       lane registers to the verifiers' first CRC stage, capture clock
       51 ps ahead of the launch
   * - ECO's own figure after its setup repair
     - -21.2 ps, 75 endpoints
     - -24.6 ps, 189 endpoints
   * - SLVT after the ECO (``make check-slvt``)
     - 31.78%
     - 31.76% of 160,602 cells
   * - Setup at sign-off, SS, func and capture
     - -21.6 ps, 100 endpoints (0.747 ns)
     - -26.7 ps, 247 endpoints (2.18 ns): the lane registers to the
       verifiers (-26.7 ps), the beat registers to the predictor's
       operands (-25.8 ps), the lane loop to ``lane_start`` (-25.1 ps)
   * - Hold at sign-off, worst (FF)
     - +7.5 ps
     - +7.2 ps
   * - ``core_clk`` / ``seg_clk`` insertion at SS (``make check-clocks``)
     - 380.9 / 345.4 ps, fails
     - 373.9 / 362.4 ps, skew 37.0 ps at most: passes
   * - ``scan_en`` latest arrival (``make check-scan-enable``)
     - 3,010.8 ps, 1,816 buffers
     - 3,662.0 ps, 1,749 buffers
   * - Cell area (``make cell-area``)
     - 24,951.5 um2, 158,583 cells
     - 25,128.1 um2, 160,602 cells

The other own checks on this layout: ``make reset`` 25, ``tests/occ`` 20
and ``tests/scan`` 26 checks pass, ``make eqcheck`` on the route netlist
is EQUIVALENT (50 s), and ``make occ-gate`` passes 318 checks at SS and FF
on the parasitics of the sign-off run above and fails 84 windows on the
netlist with the segment clock gate always enabled and 4 closed-gate
branch checks on the netlist with the gates under test always enabled, as
it must. Its
records under ``occ/`` stay those of the layout of ffec72a, which the
README's table gives.

The worst sign-off paths again have the capture clock about 50 ps ahead of
the launch: the lane, order and predictor registers sit on branches of the
``seg_clk`` tree that part near the root, so the 5% derate acts on nearly
all of their insertion. One trial built the trees with ``-max_skew 55
-useful_skew 30`` in a copy of the build folder (the tree builder had
reported that its limit of 30 ps left no room for skew on purpose). It
took the insertion of ``seg_clk`` down by about 9 ps after the trees, but
sign-off's setup came out at -34.3 ps on 192 endpoints, worse at the worst
path, so the flow keeps its settings.

Open
----

Setup at SS is not met (-26.7 ps), and the whole sign-off of this layout
has not run, so the gate-level runs, the mutants, the goals, the planted
faults and the views are not measured on it. The loss of design
review F7 (``lanes_chain``) is not repaired.
