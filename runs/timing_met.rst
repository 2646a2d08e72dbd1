Timing met after routing
========================

RTL a8c0c24 with the pairing field's crossings registered (and the RTL's
uncommitted edits of that moment, four verifiers, 112,801 cells before
scan) went through the whole flow to GDS and views in 28 minutes, flow
8b26b6a. The core is 345.1 x 246.5 um, and 7 of the 24 chains run in the
core domain.

The run before it, on f39184b, had stopped at extraction: detailed
routing left 44 violations (14 shorts, 15 end-of-line keep-outs) within
20 um of one point north of the pairing field, and extraction refused a
layout with shorts::

  [WARNING DRT-9910] 44 violations are left after 23 rounds; this call does not close the route.
  [ERROR RCX-0577] 27 faults of the layout; no parasitics are kept.

The router's advice was that a further call goes on from the wires it
left. The route step now calls it once more when violations remain, and
extraction keeps its parasitics beside router faults, which the DRC count
reports anyway. On this run the first call left 28 violations and the
second none.

.. list-table:: Worst slack by stage, SS, func (capture is the same)
   :header-rows: 1

   * - Stage
     - ``core_clk`` (ps)
     - ``seg_clk`` (ps)
     - Hold, SS and FF (ps)
   * - Placed
     - -100 (8 ends)
     - -115 (564 ends)
     - -4
   * - Clock trees, repaired
     - -147 (7 ends)
     - -148 (17 ends)
     - +2
   * - Routed, extracted
     - +12.6
     - +3.1
     - +3.3

Shift mode met with 237 ps or more at SS and 7.9 ps of hold at FF. SLVT
cells were 25.6% of 136,325 cells.

A sign-off run of the slack, electrical and clocks checks on this layout
(``--only slack,electrical,clocks``, 52 minutes) passed clocks, and its
slack check found nothing that fails, with 16.3 ps of setup and 8.0 ps of
hold at worst. Electrical failed on slew at SS::

  fail slew/func/SS: 10 pins over; worst rebuffer10269/A 0.38 ns (at most 0.32)

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock insertion, all modes, SS
     - core 340 ps, segment 330 ps (limit 380)
   * - Clock skew, all modes and corners
     - at most 22.5 ps (limit 60)
   * - ``scan_en`` latest arrival, SS
     - 2,281 ps through 1,423 buffers to 24,115 loads (limit 10,240)
   * - SLVT share
     - 25.6% (limit 32%)
   * - Chains
     - 24, 7 core and 17 segment, no mixed chain

The first shift-mode measurement counted 3,947 flops fewer than func,
because the functional clock gates see ``scan_en`` held high and the
timer passes no rising edge through such a gate. The check now lifts that
case and holds the OCC mux selects instead.

The flow repaired slew only at placement. The clock and route steps now
run ``repair_design`` with a 10% margin before their timing repair; this
is not yet seen on a layout.
