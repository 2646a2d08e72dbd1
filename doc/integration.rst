Puffbird-CPE integration
========================

The chip places two Puffbird-CPE blocks directly south of the capture hub,
one for each monitored 400G port. Each block is one flat ASAP7 macro with
its wide interfaces on the north edge, facing the hub, and its test ports on
the west edge. The hub drives ``seg_clk`` and the ingress bus, the appliance
PLL drives ``core_clk``, and the chip test controller drives ``shift_clk``,
``test_mode``, ``scan_en`` and the 24 scan chains. This page gives you what
you need to place, connect, time, test and power the two instances. What
the block does at its ports is specified in ``interface.rst``, and the
design itself in ``plan.rst``.

The tables under ``doc/generated/`` are written by
``scripts/integration_tables.py`` from the build, and each names the run
that produced its figures. They come from the signed-off layout (RTL of
09f1d9d, stage 7_eco); regenerate them after any change of the layout (see
`Regenerating the tables`_).

Pins
----

The north edge follows the hub's frozen order. The ingress pins run from
the west with bit 0 of each bus first, the clock and reset pins sit
together at the die's midline, and the egress pins run on to the east. The
scan and test pins are on the west edge, away from the wide buses. Every
signal pin is a 0.024 x 0.084 um rectangle at the die boundary, on M5 on
the north edge and on M4 on the west edge, with its long side across the
edge.

The script checks the north edge against the hub's order and fails if a
single pin is out of place, so a table that it has written is in that
order. Every pin with its own coordinates is in ``doc/generated/pins.csv``.

.. include:: generated/pins.rst

Both instances have the same pin order, so the hub sees its two ports
with the same layout. Signal routing in the block uses M1 to M7, and M8 and
M9 carry only its power mesh.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Source
     - Period
     - Setup / hold uncertainty
   * - ``seg_clk``
     - hub clock
     - 640 ps (1.5625 GHz)
     - 19 / 8 ps
   * - ``core_clk``
     - appliance PLL
     - 677.9 ps (1.475 GHz)
     - 20 / 8 ps
   * - ``shift_clk``
     - chip test controller, ``shift`` mode only
     - 10 ns
     - 300 / 8 ps

``seg_clk`` and ``core_clk`` are asynchronous to each other inside the
block, so the chip needs no phase relation between them. Each enters an
on-chip clock controller (OCC) placed next to its pin, and the tree of each
domain starts there. In ``shift`` mode both OCCs select ``shift_clk``, so
one ``shift_clk`` pin drives both domains.

You may run the two clocks at any ratio, with neither period shorter than
the one in the table. The record FIFO's flushes set no bound. After a
segment reset the read side stays in hold until its synchronized copy of
the cleared write pointer reads zero, and the write side cannot write again
before the read side has seen the flush request fall, so the zero always
arrives. A longer ``core_clk`` period lowers only the pairing rate, and
records that then find the FIFO full are dropped and counted (``plan.rst``,
Rates).

The table below is the insertion delay that the hub must balance against,
from the clock pin through the OCC to the flop and memory clock pins of each
domain. The block's limits are 380 ps of insertion and 60 ps of skew in
each mode and domain. The current layout meets both: 372.1 ps of
``core_clk`` and 356.5 ps of ``seg_clk`` insertion at SS in ``func`` and
``capture`` mode, and at most 31.5 ps of skew.

.. include:: generated/clocks.rst

Interface timing
----------------

Ingress ports are timed on ``seg_clk`` and egress ports on ``core_clk``.
The input and output delays below are the hub's share of each cycle, as
``constraints/interfaces.sdc`` sets them and the locked limits
(``[[timing.port]]`` in ``signoff/puffbird_cpe.limits.toml``) hold them.
The block uses the rest of the cycle. Each delay is counted from the
clock's arrival at a flop near the mean arrival of the block's port flops,
so the budgets do not include the block's insertion delay.

.. include:: generated/budgets.rst

The resets and the scan ports outside ``shift`` carry no budget. They are
bounded by a 640 ps maximum delay each, because the resets are
synchronized inside the block and the tester holds ``scan_in`` still
outside ``shift``. In ``shift`` the data ports are held by the hub and are
bounded the same way.

The slack left on each interface is given below per mode and corner.

.. include:: generated/slack.rst

Resets
------

``seg_rst_n`` and ``core_rst_n`` are active low. Each goes through a
three-flop synchronizer on its own domain's OCC output clock, so assertion
and release are both synchronous inside the block, and you may assert
either reset at any time.

* Hold each reset low for at least two edges of its own clock. With a pin
  low at a single edge, ``in_ready`` can already be high again at the edge
  where the segment logic enters reset, and a beat accepted there is lost
  without being counted.
* ``in_ready`` falls within two ``seg_clk`` edges of ``seg_rst_n`` falling,
  one edge before the segment logic enters reset. After release the
  context table is cleared in 256 cycles, and ``in_ready`` rises when that
  ends. The hub must not count on ``in_ready`` before then.
* ``out_valid`` falls within two ``core_clk`` edges of ``core_rst_n``
  falling. The pairing table is cleared in 256 cycles after release.

No order is required between the two resets. Each domain's reset is
synchronized into the other domain to flush the record FIFO, and each
reset alone has a defined outcome. A segment reset loses the records not
yet read by the core, and a core reset loses the records in the FIFO and
counts those made while the core is in reset in ``FIFO_DROP``. The reset
simulation holds both resets from power-on and releases ``seg_rst_n``
first and ``core_rst_n`` three ``core_clk`` edges later. The opposite order
at power-on is covered by the rule for each reset alone.

Test
----

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``seg_clk``, ``core_clk``
   * - ``shift``
     - 1
     - 1
     - ``shift_clk`` through both OCCs
   * - ``capture``
     - 1
     - 0
     - ``seg_clk`` and ``core_clk`` through the OCC gates, with the
       programmed pulses

Keep ``test_mode`` and ``scan_en`` at 0 in functional operation. The PLL
clocks must run in all three modes, because each OCC's ``scan_en``
synchronizer and pulse counter run on the raw PLL clock, also while the
chains shift.

Capture
~~~~~~~

A capture cycle runs as follows:

#. Shift the chains on ``shift_clk`` with ``test_mode`` and ``scan_en``
   high, at 100 MHz.
#. Hold ``shift_clk`` low and lower ``scan_en``. ``shift_clk`` must stay low
   around each ``scan_en`` edge, because the OCC clock mux changes over only
   while both of its inputs are low.
#. Wait for the capture window of each PLL clock: 2 synchronizer edges, a
   fixed wait of 16 edges, then the programmed pulses. The first pulse comes
   at the 19th PLL edge after ``scan_en`` falls.
#. Raise ``scan_en`` and shift the result out.

The 16-edge wait (about 10 ns) lets ``scan_en`` settle at every scan flop.
The latest ``scan_en`` arrival in the block is given in
``build/flow/reports/scan_enable.txt`` and must stay below that wait.

Each OCC takes its pulse count from two scan flops on its own domain's
chain, loaded with the chain:

.. list-table::
   :header-rows: 1

   * - ``pulse_count_q[1:0]``
     - Pulses
   * - 2 (``10``)
     - two
   * - 0, 1 or 3
     - one

A chain filled with all zeros or all ones therefore still captures once.
The gate stays closed after the pulses until ``scan_en`` rises again.

Chains
~~~~~~

The block has 24 chains, each within one clock domain, with lengths that
match within 10%. The ASAP7 scan flop has only an inverted output, so a
chain inverts at every stage. Chain *k* runs from ``scan_in[k]`` to
``scan_out[k]``, and both ends sit on the west edge.

.. include:: generated/scan.rst

Power
-----

The block has one supply pair, VDD and VSS, at the kit's 0.7 V. Both are
fed from the chip's bump array, a VDD and a VSS bump in every 50 x 50 um
cell, landing on the block's M9 straps. Each bump lands on a crossing of an
M9 and an M8 strap of its own rail. The static IR check uses exactly these
points as ideal sources, and holds each rail within 3% of the supply. If the
chip's bump map places the block differently, the IR figures below no
longer hold and the check must be run again on the chip's points.

The power figures rest on estimates for the memories (3.0 mW for each
256x128, 2.5 mW for each 64x256 and 1.0 mW for each 64x64 macro, added to
their Liberty power), because the memory views are not characterized.

.. include:: generated/power.rst

Configuration and readback
--------------------------

The block is configured in band, from the hub, on stream index 1024 of the
ingress bus, so it needs no register bus of its own. A beat on that index
carries one register access in its first 8 bytes (operation, address, tag
and write data), and ``in_bytes`` must be at least 8. Every accepted access
that no reset clears first is answered by exactly one ACK or READBACK
record on ``out_data``, in order with the records around it. At most four
accesses may be outstanding. Segment registers sit at 0x00 to 0x1B and
core registers at 0x80 to 0x99, and ``ID`` at 0x00 reads 0x5046_4243.
``interface.rst`` gives the packet, the register map and the answer records
in full.

Regenerating the tables
-----------------------

Run the script from the repository after the flow, ``make check-clocks``
and a whole sign-off have run on the layout::

  scripts/integration_tables.py

It reads ``build/flow/`` (the final DEF and netlist, the stage stamps and
``reports/``) and ``build/signoff/puffbird_cpe/`` (``timing/``,
``power/`` and ``report.json``), and writes ``doc/generated/``. Give
``--flow`` and ``--signoff`` to read another build, and ``--commit`` when
the stamps match no commit. The script names the layout by the commits
whose sources match the stage stamps, and refuses a sign-off run that
checked another DEF than the final one. It fails when the north edge is out
of the hub's order, when a chain traced through the netlist differs in
length from ``scan_chains.txt``, or when a report or a sign-off timing file
is missing or unfinished. It prints ``PASS`` at the end.

Open items
----------

* The head of main is not signed off. Its layout, of c22ba53, has had
  sign-off's slack, electrical, DRC, LVS, routing, IR drop and power
  checks and the project's own checks
  (``runs/lane_hunt_floor.rst``): setup misses by 26.7 ps at SS on 247
  ``seg_clk`` endpoints in the lane logic, and ``make check-clocks``
  passes. The tables here are generated from the last layout whose whole
  sign-off ran to its end, ffec72a with the ECO of 4659160 (SIGNOFF OPEN,
  27 checks passed), and from ``make check-clocks`` on it
  (``runs/lane_floor.rst``), where setup missed by 21.6 ps on 100
  endpoints and the ``core_clk`` tree reached 380.9 ps against 380 ps. The
  mutant and goal misses stand as listed, each in ``signoff/pending``
  with its figure and cause. Release 1.0 is signed off on the layout of
  2cae223 (RTL of 09f1d9d), rebuilt from a clean checkout of fc69a75 with
  the release bars (``doc/release-1.0.rst``).
* The SS and FF parasitics are one extraction, so the corners differ only
  in the libraries (``runs/occ/gate.rst``).
* The Liberty models cover func mode only, and the model writer leaves
  out exceptions given with ``-to`` or ``-through`` (``runs/views.rst``).
  Derate the block like any other cell and propagate its clocks at the
  top.
