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
   * - ``filter_2``, ``filter_5`` (``tests/unit/verifier``)
     - as before, with the predicted state applied a cycle later, and in
       every cycle the lanes in order of start checked against the window
       (their PLEN) and against the lanes of a hunting beat
     - pass; ``run.sh bad`` adds a copy whose PLEN comes from one byte too
       far on, which fails
