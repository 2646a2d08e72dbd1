Verifier lanes in sync: the boundary predictor and its layout
=============================================================

The filter now gives the verifier lanes first to the spans at the
boundaries that a boundary predictor expects, then to the other plausible
spans in order of start. The predictor (``rtl/predictor.sv``) is the trial
of ``lane_priority_study.rst``: the tracker's early decode, entry table
and loop, stepped in the filter's cycle with every digest taken as
matching and no hunt taken as finding a header. A stream whose previous
beat came six or more cycles earlier starts from the tracker's state or
its context; one whose previous beat came one to five cycles earlier
starts from the predictor's own result for that beat.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Run or case
     - Checks
     - Result
   * - ``lanes`` (testbench)
     - seven runs of 16 back-to-back 24-byte responses with look-alike
       headers after a pause of 40 cycles; every record at its time,
       ``UNCHECKED`` 0
     - passes; on 698e1df 14 of 16 responses of stream 401 made their
       record and ``UNCHECKED`` read 0x12
   * - ``lanes_found`` (testbench)
     - the same runs back to back from the header that the stream found
       by hunting
     - MISS, listed in ``signoff/pending``: ``UNCHECKED`` 0x12, as on
       698e1df, because the predictor holds the stream in hunt
   * - ``filter_2``, ``filter_5`` (``tests/unit/verifier``)
     - the lanes of every beat from random predicted states in sync,
       crowded windows and CapsuleResp runs, 46,296 checks
     - pass; ``run.sh bad`` fails all seven bad copies of the filter
       (boundary lanes removed, second boundary ignored, and five more)
   * - ``aging_second`` (``tests/unit/core``)
     - the TIMEOUT record's second time after an older record, which
       sign-off's mutant 4 of this draw (survivor 3 of the last) changes
     - passes; fails on that mutant (``tests/unit/core/mutants.sh``,
       entry 47)

Layout
------

Scripts and RTL of the commits that carry this record, ``make gds`` at
``THREADS=8`` on 2026-12-25. Synthesis gives 106,994 cells (93,930
without the predictor, whose own share the placement picture counts as
14,006 cells). The outline stays as frozen with the 1.1 RTL, so the
floorplan reads 64.73% where the plan starts at 62% (listed as
``floorplan/utilization`` in ``signoff/pending``). An outline at 62% would
need about 86,800 um2 of die, over the 83,860 um2 of the die area goal.

The first layout (07:11 UTC) failed sign-off's slack check:

.. code-block:: text

   fail setup/func/SS: -0.047474 ns (at least 0), u_segment.u_straddle.g_ram[0].u_ram.u_ram/rd_out[180]
        to u_segment.u_window.raw_n_q[12]$_DFF_P_/D; 383 of 60723 endpoints miss, by 2.727 ns in all

The window's raw register had moved from beside the straddle macros'
pins (74, 110 um on the port repairs layout) to 122, 170 um, between the
predictor and the verifiers. On the tree stage's placement estimates the
path had +42.5 ps; on the global routes -79.8 ps, and the routed net
``rd_out[180]`` climbs 120 um along the macros' pin edge through M2 to M6.
The route step sized only the cells of failing paths (-79.8 to -27.3 ps),
and the ECO on sign-off's parasitics could not close -44.6 ps. The core
side missed too (``u_aging.f_due_q[1]`` -37.1 ps), from the moved tree.

A full setup repair on the global routes reached -14.3 ps under its 5 ps
margin, then took itself back whole because it found a hold miss: a scan
input of the context read -10.5 ps of hold throughout the repair's own
hold passes. A trial on the saved tree stage (``5_cts``) that repaired
hold first (+3.4 ps) and then setup in full kept its result: +6.9 ps of
setup and +3.4 ps of hold on the global routes. The route step now does
that, then sizes the cells of the paths still failing as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Port repairs layout
     - First layout
     - This layout
   * - Cells after synthesis
     - 93,930
     - 106,994
     - 106,994
   * - Global routes, setup before and after the repair
     - 
     - -79.8 / -27.3 ps
     - -79.8 / +6.9 ps
   * - Flow's extraction after routing, ``seg_clk`` setup at SS
     - +7.4 ps
     - -86.4 ps
     - +1.3 ps
   * - Sign-off setup before the ECO (its parasitics)
     -
     - -44.6 ps
     - +4.9 ps
   * - Sign-off slack after the ECO, setup at SS / hold at FF
     - +13.2 / +7.6 ps
     - -47.5 / +8.1 ps
     - +12.4 / +7.6 ps
   * - Cell area (``make cell-area``)
     - 18,804.7 um2 in 112,828 cells
     - 20,936.9 um2 in 129,840 cells
     - 21,151.8 um2 in 130,718 cells
   * - Hold buffers after the ECO
     - 1,344
     - 1,354
     - 1,349
   * - Router and antenna violations
     - 0 / 0
     - 0 / 0
     - 0 / 0

``lane_repair_layout.png`` beside this record is the routed layout
(``make picture``). The cell area is 2,551.8 um2 over the 1.1 goal of
18,600 um2, which the repair gives up.

Whole sign-off
--------------

``signoff run -j 3 --record`` on this layout, 09:43 to 12:45 UTC
(``lane_repair_signoff.txt`` holds its check lines): SIGNOFF FAIL, 29
checks passed, and ``goals`` failed on the two release 1.1 goals of
``signoff/puffbird_cpe.toml``:

.. code-block:: text

   FAIL  goals        3 of 5 items passed, 0 s
           fail power_mw: 207.93 (at most 200)
           fail cell_area_um2: 21152 (at most 18600)

Every other check passed: setup +12.4 ps at SS and hold +7.6 ps at FF in
every mode, IR drop 1.88% (VDD) and 1.93% (VSS), DRC on 175 windows, LVS,
gate-level runs 24 of 24, mutants, equivalence, crossings and the planted
faults 6 of 6. ``runs/signoff.csv`` holds its figures. The project's own
checks on the same layout passed: clocks (insertion at most 359.9 ps at
SS, skew at most 32.9 ps), SLVT 30.67%, ``scan_en`` 2,637.2 ps, reset 25,
OCC 20 and scan 26 checks, and the OCC check on the routed netlist 318
checks, with its bad netlist failing 84 windows.

The mutant draw left survivors 4, 9, 11, 12, 91, 93, 96, 101 and 102. The
unit mutant scripts hold a case or a formal check for each: 4 is
``aging_second`` (``tests/unit/core/mutants.sh``), 11 and 96 are shown
equivalent by the formal tasks ``pending_lanes`` and ``late_count``, and
9, 12, 91, 93, 101 and 102 are the entries of earlier draws in
``tests/unit/seg/mutants.sh``. Only the entries for 4, 11 and 96 were run
on this RTL.
