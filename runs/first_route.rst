First route of the full block
=============================

The whole flow ran to detailed routing on the RTL of f59c5e6 with the
segment side's uncommitted edits of that moment (four verifiers, 100,071
cells before scan), flow 06703d8. It took 37 minutes from synthesis, 25 of
them in detailed routing.

.. list-table:: func mode, SS
   :header-rows: 1

   * - Stage
     - ``core_clk`` WNS / TNS
     - ``seg_clk`` WNS / TNS
     - Hold WNS (SS and FF)
   * - Placed
     - -819 ps / -144.6 ns
     - -289 ps / -165.6 ns
     - -4 ps
   * - Clock trees, repaired
     - -174 ps / -25.7 ns
     - -205 ps / -75.9 ns
     - +2 ps
   * - Routed, extracted
     - -362 ps / -79.5 ns
     - -207 ps / -126.4 ns
     - +3 ps

The trees reached the flops in 298 to 316 ps (core) and 294 to 306 ps
(segment) by the tree builder's estimate, with 18 and 12 ps of skew.
Global routing ended without overflow, but warned that 18% of the die
asked for more than detailed routing can fill, up to 153% near
(273.6, 86.6) um. Detailed routing stopped after 11 rounds with 1,140
violations::

  [WARNING DRT-9910] 1140 violations are left after 11 rounds; this call does not close the route.
  [INFO DRT-9984] Why: the count falls too slowly to reach 0 (1365 to 1351 in 16 passes).

Of these, 407 were end-of-line keep-outs and 398 shorts, and 1,018 lay
within 20 um of one point: where the channel of pairing banks 2 and 6
meets the gap between the two bank rows. A picture of the placement showed
why. The strips kept at half density in front of the macro pins took 8 of
the 12 um of each bank channel, so the bank logic stood in a 3 um column,
and the 5.4 um gap between the rows carried both the buses that cross the
field and a row of cells.

The gap between the bank rows (and between the context pairs) is now
10.8 um, and the pin strips are 3 um wide at 60% density. SLVT stood at
24.6% of cells.

The next run (flow f39184b, RTL of the moment with 100,330 cells) had no
congestion warning from global routing and closed detailed routing:

.. list-table:: Before and after the wider row gap, func mode, SS
   :header-rows: 1

   * - Figure
     - Row gap 5.4 um
     - Row gap 10.8 um
   * - Detailed routing
     - 1,140 violations after 25 min
     - 0 after 6 min
   * - Whole flow, synthesis to route
     - 37 min
     - 18 min
   * - Placed WNS core / seg
     - -819 / -289 ps
     - -35 / -249 ps
   * - Routed WNS core / seg
     - -362 / -207 ps
     - +27 / -73 ps
   * - Routed TNS seg
     - -126.4 ns
     - -34.3 ns

The RTL changed between the two runs as well, so the slack figures show
both changes together. The routing figures follow from the floorplan.
