Test gaps: three mutants and limit writes in flight
===================================================

Sign-off's mutation check runs only the top-level bench. The whole
sign-off of be76f7c listed four survivors: 26 (aging ``watch_f`` compare
inverted), 30 (bit 2 of the upper half of the overflow counter stuck at
0), 107 (``!pending_issued_q`` stuck at 1 in the aging rewind) and 91 (the
ingress ``valid_q`` reset branch). The core unit tests killed 26, 30 and
107, but the bench did not. Mutant 91 is equivalent for a reset held two
edges or more and keeps its bench assertion.

Bench
-----

The ``overflow`` run now ends with 262,200 commands of one key whose two
sets are full, sent back to back as 72-byte commands without a digest, the
shortest PDU that makes a record. OVERFLOWS is read each time its upper
half steps and once at the end. Aging is stopped for the flood, because it
spans more ``in_time`` than AGE_LIMIT.

The ``aging`` run ends with races of the sweep on one set that holds two
due commands. A due marker 64 positions before the set shows by its
TIMEOUT when the set will be probed, and the action follows after a delay
that each race corrects from the spacing of the race before. A replacement
of the first way must reach the pairing pipeline right behind the probe
(spacing lead - 5, where the lead is the spacing of the set's first
TIMEOUT with no action). A limit write followed by a read must meet the
first retire step in flight (spacing lead - 3 to lead). In the run, 3 of
6 replacements and 5 of 6 writes landed there, and the run fails with
fewer than two of each.

The checker now follows AGE_LIMIT through the ACKs in output order. A
write is in flight from the acceptance of its beat until the FIFO record
after it (``interface.rst``, Configuration and Where requests meet). While
it is, a TIMEOUT may exceed the old limit, the new one or that of a write
not yet answered. From the first record after the write's ACK only the new
limit applies. Before, the limit before the last write stayed acceptable
until the next write, so mutant 107's TIMEOUTs passed.

These commands were run from the repository, with ``$OUT`` outside it::

  OUT_DIR=$OUT/tb sh tests/bench/run.sh
  RTL_DIR=$OUT/mut26 OUT_DIR=$OUT/tbm26 RUNS=aging sh tests/bench/run.sh
  OUT_DIR=$OUT/unit bash tests/unit/core/run.sh
  signoff run signoff/puffbird_cpe.toml -j 4 --only lock,design,bench,coverage,mutants --out $OUT/so

Each ``$OUT/mutN`` is a copy of ``rtl/`` with that one mutation, and the
bench of d3d8ba6 went through ``signoff run ... --only
design,bench,mutants`` from an export of that commit. The figures below
come from these runs.

.. list-table:: Mutants of the top-level bench, RTL of d3d8ba6
   :header-rows: 1

   * - Mutant
     - Bench of d3d8ba6
     - This change
     - First mismatch of the killing run
   * - 26
     - survived
     - caught, ``test=aging``
     - TIMEOUT with age 0, not above AGE_LIMIT 100
   * - 30
     - survived
     - caught, ``test=overflow``
     - OVERFLOWS read 5, 262,128 to 262,149 expected
   * - 107
     - survived
     - caught, ``test=aging``
     - TIMEOUT with age 4,932, not above AGE_LIMIT 1,000,000
   * - 91
     - survived
     - survived
     -
   * - 105
     - survived
     - survived
     -

Both columns come from sign-off's mutation check. The mismatches come from
repeating each killing run with the command that sign-off leaves beside its
log, since sign-off keeps only the first 20 kB of a log. The same mutations
on copies of ``rtl/`` fail the same runs under ``tests/bench/run.sh``. The
check went from 28 to 30 of 30 caught over all modules and from 17 to 18 of
20 in control logic.

Mutant 105 is the record FIFO's room check with two pushes pending. The
be76f7c sign-off caught it in ``test=config``, and it survives since
d3d8ba6, where the FIFO's read data holds still without a read edge. It
was not analysed further.

.. list-table:: Bench run times in sign-off (seconds)
   :header-rows: 1

   * - Run
     - Bench of d3d8ba6
     - This change
   * - workload
     - 0.75
     - 0.52
   * - overflow
     - 0.06
     - 12.89 (381 us simulated)
   * - aging
     - 0.71
     - 1.05 (49 us simulated)
   * - other eight runs
     - 1.65
     - 1.58
   * - all eleven
     - 3.17
     - 16.04

The budget is 40 s for all runs. The workload run still gives
``ingress_bytes_per_cycle`` 32.000 and ``pair_capsules_per_cycle`` 1.000,
in both ``tests/bench/run.sh`` and sign-off. All twelve runs of
``tests/bench/run.sh`` pass, the four-state ``config`` run included.

Core unit tests
---------------

The core unit checker held each TIMEOUT to the limit that its model had
when the TIMEOUT came out, and the model applies a write when the core
pops it. A retire step granted before the write but leaving after the pop
was judged by the new limit. The checker now follows the limit through the
ACKs in output order. A write is in flight from its pop until the first
record after its ACK, and in that time the old limit, the new one and
those of writes popped but not answered may apply.

.. list-table:: New core unit cases
   :header-rows: 1

   * - Case
     - Stimulus
     - Result
   * - ``aging_first``
     - The first retire step of a set with two due ways is granted 1 to 8
       cycles before a write that raises the limit above their age, with a
       read right behind the write.
     - Pass. 9 TIMEOUTs left after the core took the write, and the old
       check failed each of them.
   * - ``aging_grant``
     - The write reaches the aging logic in the grant cycle of the set's
       first retire step, with a read behind it.
     - Fails, listed as a miss.
   * - self-check
     - ``aging_first`` with ``+inject_timeout`` hands the checker a TIMEOUT
       of the second way, aged 2,000 ns between the limits of 1,000 and
       1,000,000 ns, right after the read's answer.
     - Caught: ``FAIL: TIMEOUT of an entry aged 2000, limit 1000000``.

The self-check runs in every ``tests/unit/core/run.sh`` that runs the
self-checks. On a copy of the checker whose window never closed, the same
run passed. The core suite gave 35 passed, 0 failed and 1 missed.

The listed miss
---------------

``rewind_pending`` in ``rtl/aging.sv`` clears the pending set when a limit
change comes while its retire step is not issued. In the grant cycle of
that step, the step is already on its way, and ``pending_issued_q`` is not
set yet. The step then fails, and its outcome sets the pending set valid
again with both ways still marked due and no cancel flag. Both ways then
retire under the old limit after the read's answer::

  FAIL: TIMEOUT of an entry aged 2000, limit 1000000
  FAIL: TIMEOUT of an entry aged 2000, limit 1000000
  aging_grant: 1 cycles with the new limit arriving as a first retire step is granted

A scan of the write's delay in the top-level bench, before the races got
their aim, showed the same at spacing lead - 4: two TIMEOUTs aged 2,104
and 2,094 ns after the READBACK, which the old checker passed. The races
therefore aim at lead - 1 and lead - 2 and come from the late side. A copy of ``aging.sv`` that does not rewind in the grant cycle
(``&& !(grant && offer_retire)`` on the limit term) passes ``aging_grant``
and the other aging cases. The RTL is frozen and unchanged, so
``tests/unit/core/run.sh`` reports the case as MISS with its reason while it
fails with that message.

Open points
-----------

- The window closes with the first output record after the write's ACK. A
  FIFO record that makes no output (a time record) leaves it open until the
  next one, which is looser than the interface.
- The races rely on the spacings of this pipeline. A timing change shows as
  fewer than two landings and fails the run.
- The top-level bench does not drive the grant-cycle case, and the miss
  is listed in ``tests/unit/core/run.sh`` alone, so the unit step of
  ``scripts/check.sh`` passes with it.
- Gate-level simulation was not run. At the 0.5 to 0.7 us/s of the be76f7c
  gate-level runs, the overflow run would take about 10 minutes for each of
  its eight starts.
- Mutant 105 survives.

Record FIFO room and the grant-cycle race
=========================================

This section follows the fix of ``rtl/aging.sv`` in 09f1d9d. It closes the
last two open points above: mutant 105 and the grant-cycle race in the
top-level bench.

Mutant 105
----------

Mutant 105 sets the case match ``2'd1`` of ``wr_room_write`` in
``rtl/record_fifo.sv`` stuck at 1 (line 231 of the file as sign-off reads
it). With a push in the last cycle, a push in this cycle and a write
offered, the room check then compares the count of used entries with 62
instead of 61. The write that it lets through fills a 65th entry.

The 65th entry overwrites the register-file word that the read side holds
at its pointer. Since d3d8ba6 the register files are read only for a new
address or while the word at the pointer is not yet written, so the held
word stays on the read data and no record is lost, duplicated or
reordered. Before d3d8ba6 the word was read again at every edge and the
overwritten record came out, which the ``config`` run saw. The mutant is
not equivalent, because one more capsule record is kept from a FIFO filled
by writes in consecutive cycles and the drop notice counts one fewer. The
checker takes the count of each drop notice as given, so no run saw this.

The ``egress`` run now fills the FIFO twice while ``out_ready`` is low.
Each fill sends 300 responses of 28 bytes on one stream, each response in a
beat of its own, so every beat makes one record and every FIFO entry holds
one. The first fill sends the beats back to back. The second puts an idle
cycle between them, so that two pushes are never pending. After each fill
the output is released, and the run counts the UNMATCHED records that leave
and the records that the drop notice reports. The FIFO holds 64 entries
whatever the spacing of its writes, so both fills must keep the same
number of records.

.. list-table:: Records kept from 300 responses with the output stalled
   :header-rows: 1

   * - RTL
     - Back to back
     - One idle cycle between beats
     - Result
   * - ``rtl/``
     - 73 kept, 227 dropped
     - 73 kept, 227 dropped
     - pass
   * - mutant 105
     - 74 kept, 226 dropped
     - 73 kept, 227 dropped
     - ``MISMATCH a stalled output kept 74 records written back to back and 73 written apart``

The 73 records are the 64 FIFO entries and nine records held beyond the
FIFO, in its output buffer and in the core.

Grant-cycle race
----------------

The limit writes of the ``aging`` run now aim in turn at the grant cycle
of the set's first retire step. With no action the set's first TIMEOUT
follows the marker's TIMEOUT by the lead of 65 core cycles. A write whose
ACK follows the marker at spacing lead - 4 (61) reaches the aging logic in
the cycle where that step is granted, and the odd races aim there. The
even races aim at lead - 1 and lead - 2 as before. The run fails with
fewer than four writes from lead - 4 to lead or fewer than two at
lead - 4.

.. list-table:: Limit writes of the aging run, current RTL
   :header-rows: 1

   * - Race
     - Delay (seg_clk cycles)
     - ACK spacing (core_clk cycles)
     - Landing
   * - 1
     - 60
     - 83
     - late, the first correction
   * - 2
     - 41
     - 65
     - in flight
   * - 3
     - 37
     - 61
     - grant cycle
   * - 4
     - 39
     - 63
     - in flight
   * - 5
     - 37
     - 61
     - grant cycle
   * - 6
     - 40
     - 64
     - in flight
   * - 7
     - 37
     - 61
     - grant cycle
   * - 8
     - 39
     - 63
     - in flight

Seven writes met the first retire step in flight and three came in the
grant cycle. On a copy of ``rtl/`` with the ``aging.sv`` of d3d8ba6 the
run fails. Each of the three grant-cycle races ends with both ways retired
under the old limit after the ACK, and the other races pass::

  MISMATCH TIMEOUT with age 4730, not above AGE_LIMIT 1000000 or a limit in flight
  MISMATCH TIMEOUT with age 4720, not above AGE_LIMIT 1000000 or a limit in flight
  MISMATCH TIMEOUT with age 3524, not above AGE_LIMIT 1000000 or a limit in flight
  MISMATCH TIMEOUT with age 3514, not above AGE_LIMIT 1000000 or a limit in flight
  MISMATCH TIMEOUT with age 2126, not above AGE_LIMIT 1000000 or a limit in flight
  MISMATCH TIMEOUT with age 2116, not above AGE_LIMIT 1000000 or a limit in flight

Runs
----

These commands were run from the repository, with ``$OUT`` outside it::

  OUT_DIR=$OUT/tb sh tests/bench/run.sh
  RTL_DIR=$OUT/mut105 OUT_DIR=$OUT/tbm105 RUNS=egress sh tests/bench/run.sh
  RTL_DIR=$OUT/old_aging OUT_DIR=$OUT/tbold RUNS=aging sh tests/bench/run.sh
  signoff run signoff/puffbird_cpe.toml -j 4 --only lock,design,bench,coverage,mutants --out $OUT/so

``$OUT/mut105`` is a copy of ``rtl/`` in which the ``default`` arm of
``wr_room_write`` compares with 62, which is what the stuck case match
does. ``$OUT/old_aging`` is a copy of ``rtl/`` with the output of ``git
show d3d8ba6:rtl/aging.sv``.

Sign-off's mutation run killed mutant 105 in ``test=egress`` with the
mismatch shown in the table above. The check caught 30 of 30 over all
modules (one more draw proved equivalent) and 19 of 20 in control logic
(one proved equivalent). Mutant 91 is the one survivor, as before. The
lock, design, bench, coverage and mutants checks of sign-off pass.

.. list-table:: Bench run times in sign-off (seconds)
   :header-rows: 1

   * - Run
     - Before
     - This change
   * - overflow
     - 12.89
     - 19.39
   * - aging
     - 1.05
     - 1.40
   * - egress
     - counted in the row below
     - 0.38
   * - the eight others, workload included
     - 2.10, egress included
     - 2.70
   * - all eleven
     - 16.04
     - 23.86

The overflow run is unchanged, and its time rose with the load of the
machine during this sign-off (a load average of 13 on 15 cores). The
``egress`` run now simulates 10,341 ``seg_clk`` cycles (6.6 us) against a
watchdog of 15 us. The workload run still gives ``ingress_bytes_per_cycle``
32.000 and ``pair_capsules_per_cycle`` 1.000 in both
``tests/bench/run.sh`` and sign-off, and all twelve runs of
``tests/bench/run.sh`` pass.

Open points
-----------

- The fill check compares two fills and holds no absolute count, so a
  change of capacity that affects both fills alike passes it.
- The count of grant-cycle landings is only seen at 3 of 4 on the current
  RTL. The check that fails with fewer than two was not run on a bench
  whose writes miss that cycle.
- The grant-cycle aim relies on the spacing lead - 4 of this pipeline. A
  timing change shows as fewer landings and fails the run.
