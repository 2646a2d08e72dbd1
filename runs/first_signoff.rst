First whole sign-off
====================

The RTL of b453597 (two verifiers) went through the flow of 1fa6f2d to GDS,
and ``signoff run`` then ran in full on the routed
block (``-j 4``, 78 minutes). The flow's own timing of the final stage had
met in every mode: +21.9 ps on ``core_clk`` and +11.9 ps on ``seg_clk`` at
SS, +4.8 ps of hold at FF. The router left no violation and found no
antenna fault.

Sign-off agreed on timing and failed four checks::

  FAIL  lvs          fail wells: 1474 n-wells reach no tap (fill every row)
  FAIL  electrical   fail slew/func/SS: 268 pins over; worst ...buffer_entry_q[95]$_DFF_P_/SE 0.4951 ns (at most 0.32)
  FAIL  ir           fail drop/VDD: 7.7687 % (at most 3), 54.4 mV at u_record_fifo.gen_bank[1].u_regfile.u_ram
                     fail drop/VSS: 5.5757 % (at most 3), 39 mV at u_record_fifo.gen_bank[2].u_regfile.u_ram
  FAIL  slack        fail pending/setup/func/*: nothing fails under the pending row ...: remove the row
  FAIL  routing      fail pending/rules/*: nothing fails under the pending row ...: remove the row

The slack and routing failures only asked for stale rows of
``signoff/pending`` to go. Setup met with 18.1 ps and hold with 3.4 ps at
worst (FF), and the sign-off DRC, equivalence, crossings, bench, gate-level
simulation, coverage and mutation checks passed.

Causes and fixes
----------------

Wells
   The pin strips in front of the macros were placement blockages, and the
   fill step does not fill under a blockage. In every bank channel the rows
   were open for 3 um on both sides, so the n-well of the cells in the
   middle of the channel reached neither end tap. The final stage now
   removes the blockages before the fill (c0ab966).

Scan enable slew
   The scan enable is constant in every mode's constraints, and nets under
   case analysis get no wire estimate, so the repair steps saw no slew on
   them. After the clock tree and hold buffers had moved the flops, one
   leaf inverter drove eight SE pins 42 um away. A shared step now lifts
   the case analysis on ``scan_en`` while slew and load are repaired, at
   placement, after the clock tree and on the global routes (be76f7c).
   An intermediate fix (``-case_ports`` alone) brought 268 pins down to 19.

IR drop
   Each rail had one 1.6 um M9 strap in every 50 um bump cell, so the
   current from a bump ran along about 25 um of a 0.25 ohm/um strap.
   M8 and M9 now form a mesh of 1.8 um straps, a VDD and a VSS strap
   every 6.25 um (the deck allows no M8 or M9 wire wider than 2 um), the
   M5 straps over each macro come every 2.16 um, and the bump points are
   taken from the built straps. The drop at VDD fell from 7.77% to 4.32%,
   and the median cell pin now sees 2.1%.

The block's power is 308 mW, and 201 mW of it is SRAM power. Sign-off adds
the requirement's estimate per macro to the power that the macros'
Liberty models give at the workload (4.0 mW for each 256x128, 4.4 mW for
each 64x256 and 8.3 mW for each 64x64), while the requirement's IR limit
uses the estimate alone (71.5 mW for all 27 macros). The worst drop sits
on the four 64x64 register files of the record FIFO, whose models give 8.3
mW each in an 8.4 um wide macro.

.. list-table:: Whole sign-off and quick checks, SS unless noted
   :header-rows: 1

   * - Check
     - 1fa6f2d flow
     - c0ab966 flow
   * - Setup, worst (func, capture)
     - +18.1 ps
     - not run
   * - Hold, worst (FF)
     - +3.4 ps
     - not run
   * - Slew over 0.32 ns
     - 268 SE pins
     - 19 SE pins
   * - IR drop VDD / VSS
     - 7.77% / 5.58%
     - 4.32% / not read
   * - Wells without tap
     - 1,474
     - 0

The own checks on the c0ab966 layout passed: insertion 331 to 345 ps and
skew at most 27.6 ps in every mode and corner, SLVT 19.9% of 119,342 cells,
``scan_en`` latest 2,175 ps through 1,523 buffers, and the equivalence
check proved the routed netlist equal to the RTL in 29 s.

Second whole sign-off
---------------------

The flow of be76f7c (the mesh, the fill fix and the scan enable repair
with its case analysis lifted) took 10 minutes from synthesis to GDS at 8
threads. The flow's own final timing gave +2.1 ps on ``core_clk`` and
+10.2 ps on ``seg_clk`` at SS and +5.3 ps of hold at FF. The router left no
violation. ``signoff run -j 4 --record`` then ran in full on it
(87 minutes)::

  FAIL  ir           fail drop/VDD: 4.3241 % (at most 3), 30.3 mV at u_record_fifo.gen_bank[1].u_regfile.u_ram (145.016, 65.184)
  OPEN  sdc          fail uncertainty/shift: core_clk: no [[timing.clock]] gives uncertainty_ns ... [open: ...]
  SIGNOFF FAIL puffbird_cpe (not signed off): 26 passed; failed: ir; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Whole sign-off, before and after
   :header-rows: 1

   * - Figure
     - 1fa6f2d flow
     - be76f7c flow
   * - Setup, worst
     - +18.1 ps
     - +11.6 ps
   * - Hold, worst
     - +3.4 ps
     - +6.2 ps
   * - SE pins over the slew limit
     - 268
     - 0
   * - IR drop VDD / VSS
     - 7.77% / 5.58%
     - 4.32% / 2.69%
   * - Wells without tap
     - 1,474
     - 0
   * - Power
     - 308.3 mW
     - 307.8 mW

The remaining IR miss sits on the FIFO's register files (4.32%); the worst
logic cell pin sees 3.63% and the median 2.1%. A variant of the grid with
M5 straps every 2.7 um and M7 straps every 5.4 um (not landed) routed
clean and gave 4.12% at VDD, 3.14% at the worst logic pin, in a sign-off of
ir, slack and electrical alone, so denser low straps are not enough by
themselves. The next step is the register files' own connection to the
grid.

The own checks on this layout all passed: insertion 335 to 346 ps at SS
and skew at most 24.7 ps in every mode, SLVT 21.6% of 118,969 cells,
``scan_en`` latest 2,671 ps through 1,487 buffers, reset and OCC
simulations (13 and 20 checks), the scan shift simulation through all 24
chains (26 checks), and the equivalence check of the routed netlist. Each
check's bad-layout case failed it as it should.

Mutants
-------

The first whole sign-off's mutation check passed with five survivors.
Directed tests now kill four of them, each seen to fail on a copy of the RTL
with that mutation: a time record exactly 2^39 ns ahead in the bench's
``config`` run (``config_core`` compare of core time bit 39), and the core
unit tests ``overflow_count`` (upper half of the overflow counter),
``aging_race`` (``watch_f`` compare) and ``aging_cancel`` (rewind of an
issued retire). The fifth, the reset branch of the ingress beat register,
is equivalent for any reset held over two or more edges, since
``in_ready`` is already low at the edge where the segment reset acts; a
bench assertion shows that at all 39 reset edges, 12 of them with a beat
on offer. The second whole sign-off's mutation check, which runs only the
top-level bench, still lists the three that only the unit tests kill and
the equivalent one.
