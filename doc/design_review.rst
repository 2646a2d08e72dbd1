Design review
=============

The plan was reviewed against the requirements before any design work.
Each finding below comes with a failing case worked through the plan, the
fix now in the specification, and the testbench run (``+test=NAME``) or
flow run that shows it. A second reading of the plan (S1 to S6) added cases
on short beats, time, egress, key reuse, reset assertion and configuration.

.. list-table:: Serious findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A command on stream 6 and its response on stream 7 never meet when
       the key holds the stream index.
     - serious
     - Streams 2q and 2q+1 are the two directions of connection q. Commands
       only on even and responses only on odd streams, key (stream bits
       9:1, CID).
     - ``pairing``, ``workload``
   * - R2
     - A boundary at offset 25 to 31 leaves PLEN in the next beat, and a
       one-beat tracker loses sync.
     - serious
     - Offsets -7 to 31 and a header-pending state that lasts until the
       eight common-header bytes are in.
     - ``boundaries``
   * - R3
     - Back-to-back 28-byte responses outrun pairing; a FIFO-driven
       ``in_ready`` drops the ingress rate and throws streams out of sync.
     - serious
     - FIFO room never lowers ``in_ready``; drop, count and notify; no loss
       at 34 bytes per record or more.
     - ``workload`` (both phases)
   * - R4
     - One hash over 2,048 two-way sets loses 9% of inserts at 1,024
       commands and 29% at 2,048.
     - serious
     - Two-choice placement in banks b and b+4, insert into the emptier
       set; every lost insert reported.
     - ``overflow``, loss curve in ``plan.rst``
   * - R5
     - With no beats the core time stands still and no command ages out.
     - serious
     - The time base advances 0.64 ns per idle cycle and sends a time
       record every 1,024 idle cycles.
     - ``aging``
   * - R6
     - One domain's reset leaves the other FIFO pointer stale, so old
       entries are replayed or garbage is read.
     - serious
     - Each reset, synchronized into the other domain, clears both
       pointers; records made while the core is in reset are counted.
     - ``seg_reset``, ``core_reset``
   * - R7
     - An OCC gate whose test enable takes ``scan_en`` passes PLL edges in
       shift and extra pulses at capture.
     - serious
     - Test enable tied low; the enable comes only from the pulse counter.
     - OCC simulation (``make occ-sim``)
   * - R8
     - The first capture pulse arrives before ``scan_en`` has settled at
       every scan flop.
     - serious
     - A fixed wait of 16 PLL cycles after the synchronized fall of
       ``scan_en``; the ``scan_en`` tree's latest arrival stays below it.
     - OCC simulation, ``scan_en`` arrival script
   * - R9
     - Header-only streams end segments inside headers so often that 64
       fixed slots overflow and a third of the capsules are lost.
     - serious
     - Pool allocated by 256-bit word: 64 long or 192 short fragments; an
       empty pool sends the stream to hunt and counts.
     - ``straddle``
   * - R10
     - Clock pins after the ingress pins put the farthest flop 414 um away,
       about 436 ps of insertion against 380.
     - serious
     - Clock pins at the midline, SLVT OCC cells and clock buffers, trunks
       on M6 and M7; about 280 ps.
     - insertion and skew script at every clock tree
   * - S1
     - A PDU starting at byte 31 followed by a 3-byte beat leaves PLEN
       incomplete; a 76-byte span can touch five beats.
     - serious
     - Headers are judged when their span is complete, from a 128-byte
       window shifted by byte count; the pending state lasts until eight
       bytes are in.
     - ``boundaries`` (short beats)
   * - S2
     - A segment sent again carries an older capture time; the time base
       steps back and aging retires fresh commands.
     - serious
     - The time base and the core time move forward only; ages are signed
       and a negative age counts as 0.
     - ``aging``
   * - S3
     - A receiver that waits for ``out_valid`` before raising ``out_ready``
       hangs when ``out_ready`` is the output register's load enable.
     - serious
     - The output register loads whenever it is empty or its record
       moves; ``out_valid`` never waits.
     - ``egress``
   * - S4
     - A reused CID stores a second entry with the same key, and the
       response joins the older one.
     - serious
     - A command whose key is stored replaces the entry in place and
       reports the old one as REPLACED.
     - ``pairing``
   * - S5
     - An asynchronous reset assertion changes ``in_ready`` inside the
       hub's setup window and clears ``out_data`` before ``out_valid``.
     - serious
     - Reset assertion is synchronized too; ``in_ready`` clears one edge
       before the segment logic enters reset.
     - ``seg_reset``, ``core_reset``, crossing check
   * - S6
     - With the FIFO full, an accepted configuration write or read is
       dropped and never answered.
     - serious
     - Answers wait in a queue of four with priority for FIFO room; every
       access is answered once.
     - ``config``

.. list-table:: Minor findings
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Fix or reason
   * - A command record with a 48-bit time needs 132 bits.
     - A 125-bit record and a 123-bit entry with 40-bit time; latency
       modulo 2\ :sup:`40` ns.
   * - Save and restore of a straddle fragment can fall in one cycle on
       the single port.
     - One posted write slot with forwarding.
   * - An aging retire competes with pairing for a bank and with egress
       for the output.
     - Aging issues only when egress has room and no capsule waits.
   * - A registered ``in_ready`` could be high in the first reset cycle.
     - ``in_ready`` clears from the reset synchronizer's second stage.
   * - ``out_ready`` registered inside the block breaks valid/ready.
     - ``out_ready`` is sampled directly at the output register.

Findings after the first full pass
----------------------------------

The first whole sign-off (be76f7c) and a review of the tests after it gave
these findings. ``runs/closure.rst`` and ``runs/test_gaps.rst`` hold the
runs and figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Finding
     - Fix
     - Closed in
   * - P1
     - Static IR drop 4.32% at VDD against 3%, worst at the record FIFO's
       register files. The macros' models charge clock energy on every
       edge, and every macro clock ran free.
     - A clock gate in front of every macro, opened only in cycles that
       access it (d3d8ba6); each bump lands on a crossing of its own
       rail's M9 and M8 straps (6619c82).
     - Sign-off runs ``gate1`` (2.86%) and ``gate1b`` (1.77%), and the
       whole sign-off of the closed layout
   * - P2
     - Hold at FF +3.0 ps after the gating change, under the +5 ps that the
       chip's flat timing needs; the flow's extraction leaves the via
       resistance out.
     - A scripted ECO on sign-off's own parasitics with a 12 ps setup and
       an 8 ps hold margin (``flow/eco.tcl``).
     - The whole sign-off of the closed layout
   * - P3
     - Sign-off's mutation check runs only the top-level bench, and three
       mutants were killed only by the core unit tests.
     - The ``overflow`` run drives OVERFLOWS past 2\ :sup:`18`, and the
       ``aging`` run races the sweep with replacements and limit writes.
     - ``overflow``, ``aging``; ``runs/test_gaps.rst``
   * - P4
     - The core unit checker held each TIMEOUT to the limit it knew, so a
       TIMEOUT that correctly comes before a limit write failed it.
     - Either limit is accepted while a write is in flight; new cases
       ``aging_first`` and ``aging_grant`` and a self-check with a wrong
       TIMEOUT.
     - ``tests/unit/core``
   * - P5
     - A limit write that reaches the aging logic in the grant cycle of a
       set's first retire step let both due ways retire under the old
       limit (found by ``aging_grant``).
     - The granted step counts as issued, is cancelled and rewinds when
       done (09f1d9d).
     - ``aging_grant``

Findings on the release 1.1 plan
--------------------------------

The plan for the respin of the base layers was read against the
requirements and the released RTL, run records and flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - G1
     - Sign-off power at the workload: the first count of gating candidates
       took in flops already behind gates and flops that load in every
       cycle with no enable, so gating what it named would save about
       7 mW, not the 18 mW that its goal of 195 mW assumed.
     - Candidates counted from sign-off's clock-pin activity. Loads
       qualified by their valid are RTL changes of function, and a
       register that clears only by reloading keeps its clock or gets a
       reset. The goal is 200 mW, derived from the measured parts.
     - The power split per unit and class from sign-off's power and
       activity reports (``scripts/power_split.py``), before and after
   * - G2
     - A core reset while ``out_ready`` is held low and a record waits. A
       hand-written gate on ``out_valid_q`` enabled by the load alone
       passes no edge in reset, and the old record is sent after release.
       Equivalence compares against the same RTL, and neither the bench
       nor the reset test held ``out_ready`` low through a reset.
     - Registers that keep an RTL enable are gated by synthesis, so that
       equivalence proves each gate with its reset term. A gate written by
       hand takes the reset into its enable.
     - ``make reset``: the cases "core reset with a record waiting" and
       "segment reset during a stall", each seen to fail on a copy of the
       RTL with a gate that lacks its reset term
       (``tests/reset/gate_without_reset.sh``, ``runs/reset_gating.rst``)

Findings at the ports of release 1.1
------------------------------------

Three faults seen at the ports of the release 1.1 RTL (698e1df) with inputs
that the documents allow, each with its input worked cycle by cycle.
``runs/port_repairs.rst`` and ``runs/lane_priority_study.rst`` hold the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - F1
     - In sync with ``VERIFIERS`` 2, back-to-back 24-byte CapsuleResp PDUs
       of submission queue 24: an SQHD with low byte 2 reads as an
       H2CTermReq header at PDU byte 16 and takes the lane of the
       boundary header after it, whose record is lost to ``UNCHECKED``.
     - A boundary predictor steps every beat in the filter's cycle with
       every digest taken as matching, a hunt included, which finds the
       last lane with a digest; the predicted boundary spans take the
       lanes first. A hunt also leaves an alternative at the lane with a
       digest before the last, whose boundary spans come next, and the
       tracker's state after the hunt decides between the two.
     - ``lanes``, ``lanes_found``, ``lanes_hunt``, ``lanes_mismatch``
   * - F2
     - A hunting stream whose header crosses 8 or more idle cycles loses
       the tail bytes, and the guaranteed header makes no record.
     - A hunting stream that is left saves its bytes from the earliest
       start that may begin a digest-carrying header crossing the beat.
     - ``hunt_idle``
   * - F3
     - After a reset with ``in_time`` at or above 2\ :sup:`40` ns, or with
       bit 39 or 47 set, the time base and the core time start from 0:
       wrong upper bits and early TIMEOUTs.
     - The first beat after a segment reset loads its ``in_time``; a time
       record marked as a load goes to the core first after either reset.
     - ``time_a``, ``time_b``, ``time_c``, ``time_seg39``, ``time_seg47``,
       ``time_core39``, ``time_core47``

Findings at the verifier lanes after a mismatch
-----------------------------------------------

Two faults seen at the ports of 4025279 with ``VERIFIERS`` 2 and
back-to-back 28-byte CapsuleResp PDUs of submission queue 24, whose SQHD
can read as a header at PDU byte 16 (a look-alike).

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - F4
     - A digest mismatches in sync. The prediction follows the header's
       PLEN, and in the first beat of the hunt the lanes go in order of
       start to spans that began before the hunt, so the header that the
       hunt guarantees goes unchecked and its record is lost without a
       count.
     - Candidates that the PLEN of a plausible header earlier in the
       window reaches (linked spans) take the lanes ahead of the other
       candidates, and the tracker's hunt takes the good lane that starts
       last.
     - ``lanes_digest_error``
   * - F5
     - A mismatch in sync, or a hunt that ends at another header than the
       predicted one (a capture that starts inside a PDU), leaves the
       prediction on a chain that the tracker does not follow. At line rate
       look-alikes then take the lanes ahead of boundaries, and responses
       are lost to ``UNCHECKED``.
     - As F4: the tracker's boundaries are linked spans, which come before
       the look-alikes.
     - ``lanes_resync``, ``lanes_mismatch``

Findings at the verifier lanes where the hunt's header is not linked
--------------------------------------------------------------------

Two faults seen at the ports of f441044 with ``VERIFIERS`` 2, in the same
kind of traffic, where no header's PLEN reaches the header that the hunt
guarantees, or where look-alikes link to each other, and a third (F8)
seen at the ports of ffec72a with ``VERIFIERS`` 2 to 5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - F6
     - A digest mismatches in sync, or a data PDU's header does, and the
       first beats of the hunt give their lanes to spans that began before
       the hunt. The guaranteed header is not linked, gets no check and
       makes no record, and no counter shows the loss.
     - Of the spans that are not linked, those whose bytes all arrived
       since the stream's latest possible loss of sync take the order lanes
       first: where its hunt began, or the start of the beat after its last
       header span in sync. The filter chooses the lanes for that point at
       the beat start and for the two points that the predictor gives two
       stages ahead, and the predictor picks one at the lane stage.
     - ``lanes_hunt_tail``
   * - F7
     - After a mismatch in sync, or a hunt whose checked spans all
       mismatch, the prediction follows a chain that the tracker does not
       follow while the stream's beats come within five cycles. Where a
       look-alike's PLEN (a CID of 28, for example) links it to a later
       look-alike, linked look-alikes take the lanes of the tracker's
       boundaries and ``UNCHECKED`` counts the loss.
     - Open. The prediction takes every checked digest as matching,
       because the verifiers' results reach the tracker after the lanes of
       the next four beats of the stream are chosen.
     - ``lanes_chain`` (a listed miss)
   * - F8
     - A data PDU's PLEN changed on the line after its digest, or a capture
       that starts in payload that reads as a header. The prediction takes
       the mismatched header as matching, follows its PLEN to bytes that
       are not a plausible header and moves the point of possible loss to
       its own hunt, past the start of the tracker's hunt. The guaranteed
       header, neither linked nor at a predicted boundary, gets no lane and
       no counter shows the loss.
     - The spans that are neither linked nor fresh take the lanes that
       those leave, in order of start, so every span that the hunt can take
       is checked where fewer than ``VERIFIERS`` fresh or linked spans end
       in the beat.
     - ``lanes_hunt_floor``
