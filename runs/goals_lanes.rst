Release 1.1 goals on the layouts with the lane logic
=====================================================

The release 1.1 goals of ``signoff/puffbird_cpe.toml`` are at most
200 mW at the workload and at most 18,600 um2 of cell area, spares
included. The 1.1 layout met both (197.58 mW, 18,597.9 um2,
``power_area_1.1.rst``). The verifier-lane repairs that followed, the
boundary predictor, its hunt step, its alternative and the linked lanes,
added logic that every layout since has carried, and no layout of them
meets either goal. Both misses stand in ``signoff/pending`` under
sign-off's keys ``puffbird_cpe:goals:power_mw`` and
``puffbird_cpe:goals:cell_area_um2``, with the figures below.

Figures by layout
-----------------

Power is sign-off's ``power_mw``, from the whole sign-off of each layout
and for 1.1 from ``signoff run --only power,slack,electrical``; the
port-repair layout had no power run. Cell area is ``scripts/cell_area.py``
on the final DEF, which gives sign-off's ``cell_area_um2``. Synthesized
cells are the synthesis count with ``VERIFIERS`` at 2.

.. list-table::
   :header-rows: 1

   * - Layout (runs table)
     - Synthesized cells
     - Power (mW)
     - Cell area (um2)
   * - 1.1, run I
     - 92,055
     - 197.58
     - 18,597.9
   * - port repairs, run 32
     - 93,930
     - not measured
     - 18,804.7
   * - boundary predictor f0aee3c, run 36
     - 106,994
     - 207.93
     - 21,151.8
   * - hunt step d551d7c, run 39
     - 111,510
     - 219.98
     - 22,470.4
   * - alternative a346191, run 43
     - 119,016
     - 221.92
     - 23,334.1
   * - linked lanes 6f7e435, run 48
     - 123,678
     - 221.51
     - 23,809.7
   * - goal
     -
     - at most 200
     - at most 18,600

The gaps are 21.5 mW and 5,210 um2. All the power work of 1.1, nine
layouts of clock gates, root sizing, inverted storage and hold and setup
repair confined to failing paths, took 16.0 mW and 588.3 um2 out of the
1.0 layout. The area gap is nine times that, and the cell area grows with
the synthesized logic at about 0.16 um2 a cell, so the area goal can't be
met while the lane logic is in the design. No power or area trial has
been run on the netlist of 6f7e435.

Where the power is
------------------

``scripts/power_split.py`` on the power check of the whole sign-off
below, by class and by the units that changed most against the split of
release 1.0 (``power_split.rst``; the 1.1 layouts were not split by
unit). The total agrees with sign-off's ``power_mw``::

  power_split: 337,753 instances; reading .../activity/activity.tcl
  PASS total 221.514 mW against sign-off's power_mw 221.514 mW

=============================  =========================  ======================
Unit or class                  1.0 (``power_split.rst``)  Now
=============================  =========================  ======================
Total                          213.6 mW                   221.5 mW
Macros, Liberty and estimates  108.0 mW                   108.2 mW
Flops                          55.3 mW in 26,058          52.2 mW in 30,847
Clock-tree buffers             20.3 mW in 1,077           24.6 mW in 2,102
Inverters                      9.8 mW in 27,628           12.1 mW in 31,930
Other logic                    12.0 mW in 53,339          15.2 mW in 74,661
``u_segment.u_predictor``      not in 1.0                 8.9 mW in 23,673 cells
``u_segment.u_filter``         2.0 mW in 3,034 cells      5.0 mW in 11,312 cells
``u_segment.u_window``         42.4 mW, 8,485 flops       48.1 mW, 9,988 flops
``u_segment.u_tracker``        12.6 mW in 18,600 cells    7.8 mW in 18,153 cells
=============================  =========================  ======================

The predictor and the filter draw 13.9 mW together, 11.9 mW more than
the filter alone in 1.0. The window draws 5.7 mW more than in 1.0 and
holds 1,503 more flops; since d551d7c it keeps each beat one stage
longer, in a raw stage up to the lane copies, for the lane choice's own
stage. Its 9,988 flops load and toggle in nearly every cycle (19.05 mW at their
clock pins, 180 of them toggling in under 5% of cycles). Of the 16,364
flops clocked in every cycle, 2,879 toggle in under 5% of cycles, 342 of
them in the predictor and 317 in the filter; at the 1.17 uW a flop's
clock pin draws here on average (36.12 mW over 30,847 flops), gating all
of them would save about 3.4 mW, a sixth of the gap.

Where the area is
-----------------

``scripts/cell_area.py`` on the final DEF gives 23,809.7 um2 in 150,561
cells, and the scan flops (30,426 ``SDFHx1``) take 11,090.3 um2 of it,
46.6%. The lane repairs took synthesis from 93,930 to 123,678 cells. In
the layout the predictor holds 23,673 cells and the filter 11,312, 8,278
more than in 1.0, which is about as many as synthesis added.

Whole sign-off
--------------

``make signoff`` on a build folder that had been emptied, at 3915677
(the pending rows above) with the RTL and scripts of 247ac36, 15:28 to
18:51 UTC on 2026-12-27, the sign-off itself to 17:44. It rebuilt the layout of ``lane_link.rst``
exactly (23,809.7 um2 in 150,561 cells, and the same sign-off figures),
and the whole sign-off (``signoff run -j 4 --record``) ended in SIGNOFF
OPEN: every failed item is listed. Its check lines for the open items:

.. code-block:: text

   OPEN  slack        52 of 54 items passed, 1948 s
           fail setup/func/SS: -0.016445 ns (at least 0), ...; 30 of 65514 endpoints miss, by 0.1836 ns in all [open: ...]
           fail setup/capture/SS: -0.016445 ns (at least 0), ...; 30 of 65528 endpoints miss, by 0.1836 ns in all [open: ...]
   OPEN  mutants      1 of 2 items passed, 7949 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent); ... [open: ...]
   OPEN  goals        3 of 5 items passed, 0 s
           fail power_mw: 221.51 (at most 200) [open: ...]
           fail cell_area_um2: 23810 (at most 18600) [open: ...]
   SIGNOFF OPEN puffbird_cpe (not signed off): 27 passed; open: mutants, slack, goals; not applicable: frozen, antenna, levels, record

The project's own checks that ``make signoff`` runs after it passed as
on that layout: floorplan (67.68% listed as ``floorplan/utilization``),
clock insertion and skew (``core_clk`` 372.1 ps, ``seg_clk`` 356.5 ps,
skew 31.5 ps at most, at SS), SLVT 31.77%, ``scan_en`` 2,885.4 ps, reset
25, OCC 20, scan shift 26, and the OCC check on the routed netlist at SS
and FF (318, and the netlist with its gate enables tied high fails, as it
must).

What was not done
-----------------

- No power or area trial was run on the netlist of 6f7e435. The split
  names the candidates for a power trial (the 659 rarely toggling flops
  of the predictor and the filter that are clocked in every cycle, and
  the window's stage added by d551d7c); none of them closes the power
  gap alone, and nothing short of removing lane logic closes the area gap.
- Two runs of ``scripts/power_split.py`` on the same inputs put 2 cells
  under different units (``(shared)`` and ``u_core_reset``), which
  moves no figure of the tables at 0.1 mW. The cause was not looked
  into.
