Static IR drop of the be76f7c layout
====================================

The whole sign-off of the routed block of commit be76f7c measured a static
IR drop of 30.3 mV (4.32% of 0.7 V) at VDD and 18.8 mV (2.69%) at VSS,
against 3% per rail. The worst node is on the M4 supply pins of the record
FIFO's four 64x64 register files, which stand in one column at x = 141 to
149 um. This record splits the drop by layer, maps it over the floorplan,
lists the power behind it and names the changes to the grid that the
figures point to.

Everything in ``runs/ir/`` is written by ``scripts/ir_report.py`` from the
sign-off's own output folder and the DEF it checked, so you can run it
unchanged on the next layout and sign-off.

Running the report
------------------

You give the script the sign-off output folder and the routed DEF::

  scripts/ir_report.py SIGNOFF_DIR LAYOUT_DEF --build BUILD_DIR

For this record the folder was the whole sign-off run of be76f7c and the
DEF its ``6_final.def``. The run took 5 minutes. OpenROAD solves each
supply net twice, two solves at a time on one thread each (2.8 GB each),
and the Python part then takes about a minute per net. You need OpenROAD on
the path and the ``klayout`` Python module for the pictures. ``--reuse``
keeps the solved networks of an earlier run in the build folder, and
``--no-what-if`` leaves out the second pair of solves.

.. list-table::
   :header-rows: 1

   * - File in ``runs/ir/``
     - Contents
   * - ``VDD_split.txt``, ``VSS_split.txt``
     - Worst figures, drop by layer to the worst macro pin and the worst
       logic pin, the bumps that feed them, one main path segment by
       segment, every macro's pin drop and feed vias, and the what-if solve
   * - ``VDD_map.png``, ``VSS_map.png``
     - Pin drop over the floorplan, worst pin in each 2 um bin, macros in
       the colour of their own pin, bumps and the two worst pins marked
   * - ``power.txt``
     - Power per cell class and per macro master, and each macro's current
       against its supply pin straps and vias

The script prints ``PASS`` at the end, or one ``FAIL`` line for each check
that missed, and then exits with 1.

How the split is made
---------------------

Sign-off's IR check runs OpenROAD's ``analyze_power_grid`` on the routed
layout. Its script (``ir/VDD.tcl`` and ``ir/VSS.tcl`` in the output folder)
holds the layer resistances, the bump boxes and the power of every
instance. Its output gives the voltage of each instance terminal and the
current in each grid edge, but neither the resistance of an edge nor the
voltage of a grid node.

The report reads those inputs from the sign-off's script and solves the
same network again in the build folder with ``scripts/ir_nodes.tcl``, which
also writes the network as a SPICE deck with the resistance of every edge.
The resistances are the sign-off's:

.. list-table::
   :header-rows: 1

   * - Layer
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7 to M9
   * - Sheet resistance (ohm/sq)
     - 1.268
     - 0.832
     - 0.654
     - 0.487
     - 0.463
     - 0.380
     - 0.401
   * - Via below, per cut (ohm)
     -
     - 17.2
     - 17.2
     - 17.2
     - 11.8
     - 11.8
     - 8.2 (M7), 8.2 (M8), 6.3 (M9)

The solve here gives the sign-off's 310,807 terminal voltages to the last
printed digit, so the network is the same one. Each edge's drop is then
the sign-off's current times the edge's resistance. Current runs only
downhill from the bumps, so every node has a path from a bump on which the
edge drops add up to the node's own drop, and no path from a bump adds up
to less. The drop at a node is therefore the shortest path from a bump,
with the edge drops as lengths. Rebuilt this way the pin drops match the
sign-off's within 6 uV, and the worst node within 0.1% (30.27 against 30.30
mV, which the sign-off log prints to three digits).

The split by layer takes every upstream path into account. At each node
the splits of the nodes that feed it are averaged, weighted by the current
of the feeding edges, and the edge's own drop is added to its layer, so the
layer drops of a pin add up exactly to its drop. The same weights give the
share of a pin's current that each bump supplies. The files also list one
main path from the bump that supplies the most, taking at each node the
edge that carries most of that bump's current. It shows where the drop is
taken, but a single path puts it on other layers than the average does.

The report fails when the solve here differs from the sign-off's terminal
voltages by more than 2 uV, when a sign-off edge current has no edge in the
network, when the rebuilt worst node is more than 2% off, or when a rebuilt
pin drop is more than 0.1 mV off. On a copy of the output folder whose VDD
edge currents were raised by 10%, it failed as it should::

  ir_report: FAIL VDD: rebuilt worst drop 33.29 mV against the sign-off's 30.30 mV
  ir_report: FAIL VDD: rebuilt pin drops differ from the sign-off by up to 3020 uV

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD, mV (%)
     - VSS, mV (%)
   * - Sign-off, worst grid node
     - 30.30 (4.32)
     - 18.80 (2.69)
   * - Rebuilt from the edge currents
     - 30.27 (4.32)
     - 18.83 (2.69)
   * - Worst macro pin
     - 30.27 (4.32), FIFO bank 1
     - 18.84 (2.69), FIFO bank 2
   * - Worst logic cell pin
     - 25.44 (3.63), ``clkbuf_leaf_164__029341_``
     - 12.63 (1.81), a tie cell beside FIFO bank 1
   * - Median of all pins
     - 14.93 (2.13)
     - 6.29 (0.90)

The drop by layer over all paths, in mV, is:

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD, register file
     - VDD, logic pin
     - VSS, register file
     - VSS, logic pin
   * - M9
     - 15.74
     - 15.42
     - 4.83
     - 1.17
   * - V8 (M8-M9)
     - 0.71
     - 0.81
     - 1.11
     - 0.71
   * - M8
     - 5.35
     - 3.20
     - 3.45
     - 7.29
   * - V7 and M7
     - 0.42
     - 0.47
     - 1.13
     - 0.15
   * - V6 and M6
     - 2.25
     - 1.08
     - 2.55
     - 1.22
   * - V5 and M5
     - 1.80
     - 0.30
     - 1.70
     - 0.17
   * - V4 (M4-M5)
     - 1.37
     - 0.21
     - 1.27
     - 0.23
   * - M4 (macro pin)
     - 2.63
     - 0.06
     - 2.79
     - 0.01
   * - V3, V2 and M2
     - 0.01
     - 2.51
     - 0
     - 1.14
   * - V1 and M1
     - 0
     - 1.38
     - 0
     - 0.55
   * - Total
     - 30.27
     - 25.44
     - 18.83
     - 12.64

.. image:: ir/VDD_map.png

.. image:: ir/VSS_map.png

Where the 30.3 mV goes
----------------------

Of the 30.3 mV at the FIFO, 21.8 mV (72%) is taken in the M8/M9 mesh and
8.5 mV in the grid below it. The worst logic pin, a 12x clock leaf buffer
1 um east of the column, takes 19.4 mV in the mesh as well. The mesh part
is not spread along the mesh but sits at the bumps. Each VDD bump feeds the
grid through a single M9 edge. The bump box lies between two VDD M8
straps, whose centres are 2.1 um below and 4.1 um above its own, so no
M8-M9 via falls inside the box. In the sign-off's network the bump reaches
its M9 strap only on the upper side, and the whole bump current (5 to 20
mA, 12.7 mA for the median bump) runs 2.7 to 3.4 um up a 1.8 um strap
before it can spread. The main path
from the bump that feeds 54% of the FIFO current shows it::

  Layer           From (um)               To (um)  Drop mV  Peak mA  Drop so far mV
  M9    M9 (164.580, 76.671)  M9 (165.093, 79.350)   10.509    19.63           10.51
  V8    M9 (165.093, 79.350)  M8 (165.093, 79.350)    1.290     3.28           11.80
  M8    M8 (165.093, 79.350)  M8 (176.225, 80.718)    5.216     6.52           17.02

The VSS bumps land on a VSS M8 strap and its vias. Each feeds the grid from
about seven nodes, in every direction, and the median VSS pin drop is 6.3
mV against 14.9 mV at VDD for the same currents.

The rest of the FIFO figure is local. A 64x64 register file draws 13.3 mA
in an 8.4 x 28 um outline (40 uW/um2, ten times the block's average of 3.7
uW/um2). Its 18 VDD pin straps on M4 are crossed by the macro grid's M5
straps at 72 points, which carry 0.185 mA each against 0.012 mA on the
larger memories. The V4 vias and the M4 straps take 4.0 mV at VDD, and M5,
M6 and M7 with their vias another 4.5 mV. Under the worst logic pin the
M2 and M1 rails and their stack down from M5 take 4.2 mV. On the main path
3.1 mV of it is taken on the 2.6 um of 18 nm M2 rail between the cell and
the nearest stack.

Power
-----

From ``power/instances.tsv`` at the workload (Liberty models):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - mW
     - Share
   * - Macros
     - 27
     - 129.8
     - 54.9%
   * - Clock tree cells
     - 1,376
     - 20.5
     - 8.7%
   * - Sequential cells
     - 26,058
     - 56.0
     - 23.7%
   * - Combinational cells
     - 91,535
     - 30.1
     - 12.7%
   * - Fill, decap and tap cells
     - 191,811
     - 0.0
     - 0.0%
   * - Total
     - 310,807
     - 236.3
     -

Clock tree cells are those that drive a clock net from a Y or GCLK pin.
The IR analysis loads 307.8 mW, because sign-off adds the requirement's
estimate for each macro to its Liberty power:

.. list-table::
   :header-rows: 1

   * - Master
     - Count
     - Liberty mW each
     - Added mW each
     - Analysed mA each
     - VDD pin straps (M4)
     - Feed vias (cuts)
     - mA per feed via
   * - fakeram_256x128
     - 20
     - 4.17
     - 3.0
     - 10.24
     - 109 of 0.096 x 16.6 um
     - 872 (1,744)
     - 0.012
   * - fakeram7_64x256
     - 3
     - 4.40
     - 2.5
     - 9.86
     - 61 of 0.096 x 33.1 um
     - 915 (1,830)
     - 0.011
   * - fakeregfile_64x64
     - 4
     - 8.31
     - 1.0
     - 13.30
     - 18 of 0.096 x 8.2 um
     - 72 (144)
     - 0.185

What the map suggests for the grid
----------------------------------

Land every bump on a crossing of its own rail's M8 and M9 straps. This is
the largest single gain. The report solves the grid once more with each
bump box moved onto the nearest M8 strap of its rail, with nothing else
changed:

.. list-table::
   :header-rows: 1

   * - Bumps
     - VDD worst, mV (%)
     - VDD average, mV
     - VSS worst, mV (%)
     - VSS average, mV
   * - As built (y = 26.08 um + 50 um steps)
     - 30.30 (4.32)
     - 14.3
     - 18.80 (2.69)
     - 5.85
   * - On the nearest own-rail M8 strap
     - 19.10 (2.73)
     - 5.65
     - 18.90 (2.70)
     - 5.82

The VDD bumps move 2.1 um down, onto the VDD M8 strap at y = 23.955 um
(and every 50 um above it). The VSS bumps already sit on their strap and
gain nothing. The bump list comes from the grid step (``flow/power.tcl``)
through ``signoff/bumps.toml``, so the change is to pick the M8 strap of
the rail nearest to the cell's middle instead of the middle itself. Both
rails would then pass with about 2 mV to spare (the limit is 21 mV), and
the FIFO register files would still be the worst pins.

Give the FIFO column more vias onto the register files' pins. Each macro
gets 72 VDD feed points from the M5 macro grid at 2.16 um a rail, and V4
plus M4 take 4 mV of the figure. An M5 macro grid at half that pitch over
the 64x64 register files alone doubles the feed points and halves the M4
run to each of them. The solver draws each pin strap's current at the
strap's middle (x = 145.016 um), and the nearest M5 straps are 0.8 and 1.3
um from it, so a grid offset that puts a VDD strap on the middle of the
macro also shortens the worst M4 run.

Strengthen M6 and M7 over the column. M6 and M5 with their vias take 4.1
mV at VDD and 4.3 mV at VSS there, and M7 at 10.8 um pitch gives the 8.4 um
wide column one VDD strap at most. Narrower M7 and M6 pitches over the
column, or a column placed under an M7 strap of each rail, spread its 53
mA over more of the mesh.

Under the worst logic pins, the M1 and M2 rails with their stacks take
about 4 mV. A VDD stack comes every 5.4 um along a rail, at the M5 pitch,
so a cell can sit 2.7 um of 18 nm rail from it. Halving the M5 core pitch
in the channel beside the column would shorten the longest rail run to
1.35 um. This part is worth far less than the bump landing.

What the figures rest on
------------------------

The currents come from the sign-off's power figures. For the cells these
are the Liberty models at the workload's activity. For the macros they are
the Liberty models of the fakeram masters (4.2 to 8.3 mW each) plus the
requirement's estimate that sign-off adds for each macro (3.0, 2.5 and 1.0
mW, 71.5 mW for all 27). The static drop scales with the currents, so a
change to either moves the figures in proportion. The register files'
8.3 mW of Liberty power at the workload is the figure that places the
worst node on them.

The network is the one that OpenROAD builds for sign-off. It models a bump
as an ideal source over the nodes inside its 1.8 um box, and a macro as one
sink joined by 1 mOhm links to the middle of each of its pin straps, so
current can pass through a macro from one pin strap to another.

Doubts and what was not checked
-------------------------------

- Each VDD bump reaching its M9 strap only on the upper side is a property
  of the network that the solver builds, not of the layout, where the
  strap runs on below the bump. The first 2.7 um of M9 from the bump that
  feeds most of the FIFO current take 10.5 mV in this network, and less
  would be seen on real metal. The what-if avoids the question, since a
  bump on a crossing feeds M8 at once.
- The main path is one of many. The split over all paths is the figure to
  use, and the main path only shows where the drop is taken.
- The M4 part partly follows from the solver drawing each pin strap's
  current at its middle. The real current of the macro is spread along its
  straps.
- The what-if is a solve, not a layout. No bump map, DRC or package check
  was made for the moved bumps, and the sign-off's own check was not run
  on them.
- Dynamic drop and electromigration were not looked at.
- The next layout, with a clock gate in front of every macro and a changed
  grid, needs the report run again on its own sign-off output.

The final layout
----------------

The macro clock gates (d3d8ba6) cut the macros' Liberty power from
129.8 mW to 36.5 mW, and each bump now lands on a crossing of its rail's M9
and M8 straps (6619c82). ``runs/ir/final/`` holds the same report on the
whole sign-off of the final layout (RTL of 09f1d9d, stage 7_eco)::

  scripts/ir_report.py build/signoff/puffbird_cpe build/flow/7_eco.def \
      --build BUILD_DIR --out runs/ir/final --no-what-if

VDD drops 12.3 mV (1.75%) at worst, on the M4 pins of the FIFO register
file in ``gen_bank[2]``, and 11.4 mV (1.63%) at the worst logic pin, a clock
buffer beside the FIFO column; VSS drops 12.2 mV (1.74%). The IR analysis
loads 213.6 mW, of which 36.5 mW is the macros' Liberty power and 71.5 mW
the requirement's estimates. The mesh (M8, M9 and V8) now takes 6.7 mV of
the worst macro pin's 12.3 mV, against 21.8 of 30.3 mV before.
