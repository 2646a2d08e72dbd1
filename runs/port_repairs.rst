Port repairs: hunting across idle cycles, times after a reset
=============================================================

Two faults seen at the ports of the 1.1 RTL (698e1df) are repaired, and the
block is laid out again with the route-stage hold repair of
``route_hold_trial.rst``. A third fault, the verifier lanes in sync, was
not repaired in this layout (``lane_priority_study.rst``); its repair and
layout follow in ``lane_repair.rst``.

Hunting across idle cycles
--------------------------

A stream back more than ``SEG_PIPE_REACH`` (8) cycles after its last beat
takes its tail bytes only from a saved straddle fragment, and only a stream
in sync with an open span saved one. So a hunting stream lost its last
bytes at any pause of 8 idle cycles or more, and a digest-carrying header
across the pause was never found. Now a hunting stream that is left with
``HUNT_ENABLE`` set saves its bytes from the earliest start that may begin
a header with HDGSTF set whose span runs past the beat. The filter flags
such starts (known PDU type; flags and HLEN fitting where they have
arrived; PLEN not checked) from the comparisons it already makes, the
earliest is found a stage later, and its length rides to the write stage.
The posted count equals the saved length, so the tracker never takes bytes
it does not have. A hunting stream with no such start saves nothing, so
streams without digests take no words of the pool, and a hunting stream
that finds no word is not counted in ``POOL_EMPTY``.

Times after a reset
-------------------

The time base and the core time reset to 0, the time base loaded only a
later ``in_time`` (so never one at or above 2\ :sup:`47` ns), and the core
time moved forward only and took its upper 8 bits from time records alone.
Now the first accepted beat after the segment reset loads its ``in_time``
whatever the value, and the segment side owes the core a time record
marked as a load (bit 88 of the RECORD_TIME record) after its own reset and
whenever the core side has not been active. That record goes alone, ahead
of every other record, once the time base has loaded, and the core takes
its time unconditionally. A load also enters aging as a limit change, so a
retire already under way cannot use an age taken across the jump.

Tests
-----

New runs of the top-level testbench, each seen failing on 698e1df:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - On 698e1df
   * - ``hunt_idle``
     - 15 split responses (junk 5, 17, 30; 7, 8, 9, 40, 1500 idle cycles)
       and 76-byte commands with 8 to 1,100 idle cycles after each beat,
       every record at its time, ``SYNC_FOUND`` 23, ``UNCHECKED`` 0
     - ``stream 55, junk 5, idle 8: UNMATCHED of CID 0x55dc from beat 1:
       missing``
   * - ``time_a``, ``time_b``, ``time_c``
     - the three cases at power-up and both resets: JOINED, UNMATCHED,
       REPLACED, OVERFLOW and TIMEOUT with exact 48-bit times,
       ``CORE_TIME_HI``, no TIMEOUT before ``AGE_LIMIT``
     - ``t2=78187494794`` (upper bits 0x00 for 0x2A); ``TIMEOUT at core
       time 0``; ``CORE_TIME_HI reads 0x00000000 (0x00008090 expected)``
   * - ``time_seg39``, ``time_seg47``, ``time_core39``, ``time_core47``
     - the same after one reset alone, with bit 39 or bit 47 of
       ``in_time`` set
     - ``CORE_TIME_HI: 0, expected 128``; JOINED ``0x0080_ABCD_F1DD``
       for ``0x0180_ABCD_F1DD``
   * - ``lanes``
     - the lane fault (not repaired), listed in ``signoff/pending``
     - 14 of 16 responses on stream 401, ``UNCHECKED`` 0x12

The reference model follows the repaired time rules: its time base loads
the first ``in_time`` after the segment reset, and its core time takes the
first time after either reset. The ``seg_reset`` run moves ``in_time`` back
across a segment reset. It now requires no TIMEOUT while ``in_time`` is
behind the stored command and one once ``in_time`` has passed it, where it
required the command to retire at the old core time. The unit bench of the
segment follows the new saving rule. Sign-off's bench takes at most 12
runs (its ``design`` check failed with "19 runs (at most 12)"), so
``hunt_idle`` is the one new run there. The time runs and ``lanes`` run in
the project's testbench run (``tests/bench/run.sh``) only.

The tasks of the new runs are each called from one place, because the
simulator inlines a task at every call: with a call per case the bench's C++
grew from 4.9 to 23 MB and took 18 minutes to build, against 8.2 MB and
191 s now.

Sign-off's mutant check (``make signoff-function``, 2026-12-25) passed
with its draw on this RTL. It first left survivor 6, the crossing flag of
window start 125 (a CapsuleCmd whose type byte is the beat's byte 29), so
``hunt_idle`` now splits commands starting at beat bytes 0 and 24 to 31 as
well, and the rerun killed it. Survivors 11, 91, 93, 101 and 102 are the
ones of the earlier draws, which the unit mutant scripts kill or show
equivalent. Survivor 9 (the followed flag never set) now has its unit
case in ``tests/unit/seg/mutants.sh``, and the unit benches catch it
(``MUTANTS=9``: 12 of 36 cases fail, ``followed`` among them). Survivor 3, the TIMEOUT record's
second time taken from the record register instead of the core time, is
caught by the core unit cases ``aging_second`` (added with the lane repair,
``lane_repair.rst``) and ``aging_touch``: the two differ only when the last
record taken before the retire did not move the core time.

Layout
------

Scripts and RTL of the commit that carries this record, ``make gds`` at
``THREADS=8`` on 2026-12-25 from 04:41 UTC (30 minutes). The placement
step's spare search found no room within 200 rows and 400 sites of one
grid point near the macros, and now searches every row in that case.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 layout
     - This layout
   * - Cells after synthesis
     - 92,055
     - 93,930
   * - Cell area (``make cell-area``)
     - 18,597.9 um2 in 111,140 cells
     - 18,804.7 um2 in 112,828 cells
   * - Hold buffers after the ECO
     - 1,674
     - 1,344
   * - ``6_route`` setup at SS, ``seg_clk`` / ``core_clk``
     - +10.3 / +28.0 ps
     - +7.4 / +27.7 ps
   * - ``6_route`` hold at FF, ``seg_clk`` / ``core_clk``
     - -4.2 / +2.1 ps
     - +3.2 / +3.4 ps
   * - Router and antenna violations
     - 0 / 0
     - 0 / 0

``port_repairs_layout.png`` beside this record is the routed layout
(``make picture``). The route-stage hold repair took the six ``in_conn`` ends from -4.2 ps to
above +3 ps, so CI's flow gate passes on ``6_route`` with no row listed,
and the two rows for them are gone from ``signoff/pending``. The cell area
is 204.7 um2 over the 1.1 goal of 18,600 um2.

Not run
-------

The whole sign-off, the gate-level OCC check, the hand-off views and the
power and IR figures of this layout were not run, so it is not signed off.
Sign-off's slack and electrical checks were run on it
(``signoff run --only slack,electrical``, 13 minutes)::

  PASS  electrical   19 of 19 items passed, 775 s
  PASS  slack        54 of 54 items passed, 778 s
  figures: period_ns=0.64 setup_slack_ns=0.01323 hold_slack_ns=0.007613

That is +13.2 ps of setup and +7.6 ps of hold at sign-off's extraction,
against +14.3 and +7.4 ps for the 1.1 layout.

The RTL checks ran on the same tree: lint clean, the unit benches 40, 36
and 6 passed, and the testbench 19 passed, 0 failed and 1 listed miss
(``lanes``). Before the ``seg_reset`` run's watchdog was raised from 10 to
20 us for its longer wait, that run failed on the watchdog.
