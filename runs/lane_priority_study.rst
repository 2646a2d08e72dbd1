Verifier lanes for boundary spans in sync (study and trial)
===========================================================

In sync, the filter gives the ``VERIFIERS`` lanes to the first plausible
spans by start that end in the beat, whether or not they start at the
stream's boundaries. A look-alike header inside an ordinary completion
can take the lane of a boundary header. With ``VERIFIERS`` 2 and
back-to-back 24-byte CapsuleResp PDUs of submission queue 24, an SQHD
whose low byte is 2 reads as an H2CTermReq header at PDU byte 16, and the
response after it makes no record and counts in ``UNCHECKED``. This
record follows what a repair takes and the trial of one. The trial is
now the RTL's repair (``lane_repair.rst``).

Where the boundaries are known
------------------------------

The filter picks the lanes at stage 6 of the segment pipeline (candidates
registered at 6, lane registers at 7). The tracker learns a beat's
boundaries in its loop at stage 10, from the state after the stream's
previous beat. When a stream's beats come in consecutive cycles, the last
four of them are still in flight at stages 7 to 10 when the filter picks
the lanes of the next one, so no register holds that beat's boundaries
yet. A repair therefore needs a second boundary loop at the filter's
stage that steps every beat as the tracker will.

Everything but the digests is known there. In sync the boundaries follow
PLEN, and only a digest mismatch changes that (hunt from the next beat).
In hunt, the stream finds sync at the last lane whose digest matches. A
second loop that takes every digest as matching can follow a stream in
sync exactly, but it cannot know where a hunting stream finds its header
without the winning candidate's PLEN inside its one-cycle loop.

Trial
-----

``lane_priority_trial.patch`` (beside this record, against the RTL of
698e1df) adds a boundary predictor
(``rtl/predictor.sv``) at stages 5 and 6. It is the tracker's early
decode, entry table and loop without lanes, with every digest taken as
matching and no hunt taken as found. Beats more than four cycles apart
take the tracker's own states (the context, or the tracker's aged states
from distance 6 on). The filter then gives the lanes to the boundary spans
of the predicted state first, and the rest in order of start. A stream
that the predictor holds in hunt keeps the order of start.

Runs, 2026-12-25, in a scratch worktree:

- Lint clean. The unit benches passed. The bench passed 12 of 12 runs
  (``tests/bench/run.sh``, ``workload`` at 32.000 bytes and 1.000
  capsules per cycle). The top-level run ``lanes``, which fails on the
  RTL without the trial (14 of 16 responses of stream 401 make their
  record, ``UNCHECKED`` reads 0x12), passed on it.
- Synthesis of the block (``make synth``) gave 105,584 cells and an area
  of 49,735.2 um2 against 92,055 cells and 47,909.7 um2 for 698e1df, so
  13,529 cells and 1,825.5 um2 more (the predictor alone, synthesized on
  its own: 13,242 cells, 1,530.6 um2). The synthesis estimate missed the
  640 ps clock by 5 ps on the path from the predictor's state to the lane
  span registers.
- For scale, on the 6_final of 698e1df rebuilt here the candidate
  registers have +37.4 ps of setup at SS, the lane registers +32.1 ps and
  the tracker's loop +28.9 ps.

What the trial leaves open
--------------------------

- A stream that finds its header by hunting while its beats come within
  five cycles of each other is held in hunt by the predictor, and keeps
  the order of start until one of its beats comes at least six cycles
  after the one before. A stream alone at line rate can stay so
  indefinitely.
- After a digest mismatch the predictor keeps the stream in sync, and the
  predicted boundary spans take the first lanes of a hunting stream until
  the predicted chain meets an implausible header or the stream pauses.
- Predicting the hunt as well needs the winning candidate's PLEN in the
  loop. At stage 5 or 6 there is no room for it in the cycle. With one
  more lane stage there is, but the window copies alone cost about
  219 um2 a stage (600 cells in each ``g_after`` stage of the window).

Cost against the goals
----------------------

The trial adds about 10% to the cell area (1.1 layout: 18,597.9 um2
against the 18,600 um2 goal) and 15% to the cell count, which is already
above "about 83,000". The alternatives cost more: each further verifier
lane took about 10,500 cells in the first synthesis (144,886 cells at
``VERIFIERS`` 4 against 123,921 at 2, ``verifiers.rst``). The repair was
taken into the RTL with the first open item above as a stated limitation
(``lane_repair.rst``).
