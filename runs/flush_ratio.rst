Record FIFO flush at any clock ratio
====================================

At a segment reset the write side of the record FIFO clears its pointer
(``FLUSH_CLEAR``) and drops its flush request three ``seg_clk`` cycles
later. Nothing answers the clear. The read side left hold as soon as the
request's fall came through ``u_seg_flush_sync``, and by then it had to
hold the cleared pointer in ``wr_ptr_bin_rd_q``, which is one ``core_clk``
flop further down than the request. ``constraints/crossings.sdc`` bounds
each path into a first synchronizer stage by 640 ps but nothing bounds the
pointer's crossing against the request's, so the integration guide asked
for a ``core_clk`` period under 1.5 ``seg_clk`` periods. With the old
pointer the read side reads its old entries again, and records that were
already delivered come out a second time. With a ``core_clk`` period over
three ``seg_clk`` periods this shows in zero-delay RTL simulation.

Fix
---

``rtl/record_fifo.sv`` adds one ``core_clk`` flop, ``seg_flush_wait_q``.
It is set while ``seg_flush_seen_rd`` is high and cleared once the request
has fallen and ``wr_ptr_bin_rd_q`` reads zero, and ``rd_hold`` includes it.
The compare with zero feeds only this flop, so ``rd_hold`` gains one input
from a flop. The wait always ends. The write side cannot leave
``FLUSH_RELEASE`` before ``seg_flush_ack`` falls, which needs the read
side's request to fall first, so the pointer is still zero when the read
side starts waiting and is read within three ``core_clk`` edges. The clear
turns bits only to 0, so a zero read has every bit of it.

The flag is set by the segment's request alone. A trial that also set it
during the read side's own flush (``rd_state_q != RUNNING``) and cleared it
only in ``RUNNING`` stalled the FIFO after a core reset at a ``core_clk``
period of 4.4 ns. The write side writes again as soon as
``core_flush_seen_wr`` falls, before the read side leaves hold, so the
pointer never read zero. Records written after the core reset were never
read in 6 or 7 of the 8 rounds at 4.4 ns, for each of seeds 1 to 3. The core flush needs no wait. The write side keeps its
pointer at zero from its acknowledge until it sees the request fall, and
the read side drops the request only after four cycles in ``FLUSH_CLEAR``.

Test
----

``tests/unit/core/fifo_tb.sv`` ends with eight rounds at a ``core_clk``
period of 2.2 ns and eight at 4.4 ns (3.4 and 6.9 ``seg_clk`` periods). Each round
first moves the ``core_clk`` edges 70 ps against ``seg_clk``. Records are
written and read, writing stops, and the FIFO is read empty (even rounds)
or left with records in it (odd rounds) before ``seg_rst_n`` falls for
three cycles. From four ``core_clk`` edges after release the bench expects
no record for 100 cycles, and then writes again and reads every record.
A core reset in mid-traffic follows in each round. Every earlier case of
the bench is unchanged.

The same bench ran against a copy of the RTL with the old
``record_fifo.sv``. These commands were run from the repository, with
``$OUT`` outside it::

    OUT_DIR=$OUT/unit_after tests/unit/core/run.sh
    OUT_DIR=$OUT/unit_before RTL_DIR=$OUT/rtl_old tests/unit/core/run.sh

.. list-table::
   :header-rows: 1

   * - Result
     - Old RTL
     - New RTL
   * - ``fifo seed 1``
     - FAIL, 1,126 errors
     - PASS, 12,082 records
   * - ``fifo seed 2``
     - FAIL, 787 errors
     - PASS, 12,061 records
   * - ``fifo seed 3``
     - FAIL, 585 errors
     - PASS, 12,303 records
   * - Segment flushes that offered a record, of 8 at 2.2 ns / 4.4 ns
     - 4 / 5, 3 / 5, 5 / 5
     - 0
   * - ``run.sh`` total
     - 38 passed, 3 failed
     - 41 passed, 0 failed

The failures of the old RTL read as below (seed 1)::

    FAIL: record 8545 read, expected 0
    FAIL: a record offered in 98 of 100 cycles after the flush
    fifo: 12865 records read, 1126 errors

Lint of ``record_fifo`` passes with every warning on. The reset
simulation (25 of 25 checks) and the bench's ``seg_reset``, ``core_reset``,
``workload`` and ``config`` runs pass on the new RTL. The unit bench also
passes in the four-state simulator (12,043 records), where the old RTL
fails with 578 errors. A copy of the bench with a third setting at a
``core_clk`` period of 0.2 ns, under a third of ``seg_clk``, passed for seeds 1
to 3.

Nothing was laid out. Synthesis keeps the flag as a register and lists no
path of the FIFO among its latest. It gives 107,556 cells and misses
640 ps by 38 ps in the segment's verifiers, against 106,994 cells and
25 ps in egress for the RTL before, so the layout and sign-off must be
run again for this RTL.
