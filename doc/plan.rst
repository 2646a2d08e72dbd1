Puffbird-CPE specification
==========================

Puffbird-CPE is the NVMe/TCP PDU recovery and capsule pairing engine of a
storage-network monitoring chip. The chip carries two of them, one for each
monitored 400G port. Each takes the capture hub's reassembled TCP payload,
recovers the PDU boundaries of up to 1,024 byte streams, turns CapsuleCmd and
CapsuleResp headers into records and pairs every response with its command
to measure latency. It is one flat block in ASAP7 with 27 SRAM macros, two
functional clocks and a scan clock.

This page is the implementation specification: units, pipelines, clocks,
test modes, floorplan and budgets. What is seen at the ports is specified in
``interface.rst``, and that page is the reference for the testbench.

Function
--------

The block works in two clock domains that meet at the record FIFO.

The segment side runs on ``seg_clk`` (1.5625 GHz), the hub's own clock, and
takes one 32-byte beat per cycle. For every beat it fetches the stream's
context, assembles a 128-byte window of the stream's recent bytes, decodes a
possible common header at every start position of the window, checks the
header digests of candidate headers, advances the stream's boundary count
and emits up to two capsule records into the FIFO.

The core side runs on ``core_clk`` (1.475 GHz) and takes one record per
cycle from the FIFO. Commands are stored in a hashed table of 4,096 entries,
responses look up and delete their command, and the result leaves as a
256-bit record on ``out_data``. An aging sweep retires commands whose
response never comes.

Configuration beats arrive in band on stream index 1024. Segment registers
are answered on the segment side, and core register accesses travel through
the FIFO in order with the capsule records.

Units
-----

.. list-table:: Segment side (``seg_clk``), in data-flow order
   :header-rows: 1

   * - Unit
     - Job
     - Memories
   * - ``ingress``
     - beat register, skid buffer behind the registered ``in_ready``,
       configuration tap, index and length checks, contiguity check, time
       base
     -
   * - ``context``
     - per-stream state, read on a stream switch, written back through a
       write buffer per bank
     - 4 x fakeram_256x128, bank = ``in_conn[1:0]``
   * - ``straddle``
     - fragments of headers left incomplete at a stream switch
     - 3 x fakeram7_64x256 side by side
   * - ``window``
     - the 128-byte window: 96 bytes of the stream's past and the beat
     -
   * - ``filter``
     - common-header decode at every start position, lane selection
     -
   * - ``predictor``
     - the boundary loop a step ahead of the verifiers, every digest taken as
       matching, for the lane order
     -
   * - ``verifier`` x ``VERIFIERS``
     - header alignment, CRC32C over 24 or 72 bytes, digest compare, field
       extraction
     -
   * - ``tracker``
     - the boundary loop, hunt entry and sync loss
     -
   * - ``splitter``
     - records into the FIFO, drop counting, drop notices, configuration
       answers
     -
   * - ``config_seg``
     - segment registers and counters
     -
   * - ``record_fifo``
     - two-clock FIFO of 64 entries of two records
     - 4 x fakeregfile_64x64 (write ``seg_clk``, read ``core_clk``)

.. list-table:: Core side (``core_clk``)
   :header-rows: 1

   * - Unit
     - Job
     - Memories
   * - ``pairing``
     - two-choice hashed table, 8 banks of 2 ways, one capsule per cycle
     - 16 x fakeram_256x128
   * - ``aging``
     - sweep of all 2,048 sets in idle bank cycles
     -
   * - ``egress``
     - output record assembly, output queue, ``out_valid``/``out_ready``
     -
   * - ``config_core``
     - core registers, counters and the core time register
     -
   * - ``occ`` x 2
     - on-chip clock controller of each fast clock
     -

The kit's cells appear in the RTL only inside the wrappers ``sram_256x128``,
``sram_64x256``, ``regfile_64x64``, ``clock_gate``, ``clock_mux``, ``sync``
and ``reset_sync``.

Records
-------

A FIFO record is 128 bits: a 3-bit type, the 10-bit stream index, CID (16),
opcode (8), NSID (32), NLB (16) and the low 40 bits of the capture time, 125
bits in all. A pairing entry holds the same fields with a valid bit and
without the type, in 123 bits of the 128-bit word. The latency is computed
modulo 2\ :sup:`40` ns, which wraps after about 18 minutes, far beyond any
useful age limit. The joined record carries the full 48-bit response time,
whose upper 8 bits come from the core time register.

The two one-cycle loops
-----------------------

Both memories that hold protocol state are single-port, and every beat or
capsule needs a read and a later write. Each loop is therefore closed in
flops next to its memory, and writes wait in a buffer until the bank is
free.

Boundary loop
   The state of the stream in flight lives in the pipeline. A beat of the
   same stream in the next cycle takes it from the loop register, never
   from the SRAM. On a switch the old stream's state is posted into the
   write buffer of its context bank and written when that bank is not
   read. A context read compares its stream with every posted and
   in-flight write and takes the newest. The tracker keeps the bytes to the
   next boundary. One stage ahead of the loop it decodes PLEN and
   plausibility at every offset from -7 to 31 of the beat, using the
   window, so the loop stage only selects the outcome by the forwarded
   count and subtracts. The shortest PDU is 24 bytes, so a beat holds at
   most two boundaries. A header that starts in the last seven bytes of
   a beat has its PLEN in the next beat, so the loop carries a
   header-pending state until the eight common-header bytes are in, over
   as many short beats as it takes.

Pairing loop
   Each bank keeps the entries of its recent updates in flops. A capsule
   whose set matches an update still in the pipeline or in the bank's write
   buffer takes that set's newest state, including an update made one
   cycle earlier. Writes are posted per bank and drained when the bank is
   idle. The FIFO read stalls only when the target bank's write buffer is
   full.

Hunting and the verifiers
-------------------------

Every header is judged when its span is complete, in the beat that brings
its last byte. The window then holds the whole span, because the longest
span (76 bytes) is shorter than the 96 bytes of past that the window keeps.
Judging at the end of the span, rather than at its start, makes the number
of beats that a span touches irrelevant, so short beats at segment ends need
no special path.

The filter decodes a possible common header at every start position of the
window. The candidates whose span ends in the current beat take the
verifier lanes: first the spans at the boundaries that the predictor
expects, then the linked spans, which start where the PLEN of a plausible
header earlier in the window ends its PDU, then the others whose bytes all
arrived since the stream's latest possible loss of sync, then the rest,
each in the order of their start. The predictor repeats
the tracker's boundary loop in the filter's cycle with every digest taken
as matching, from its own result for a stream whose previous beat is still
in the pipeline ahead of the tracker, and from the tracker's state or the
context otherwise, because the tracker learns a beat's boundaries only
after its verifiers. A digest that mismatches in sync, or a hunt that ends
at another header than the predicted one, leaves the prediction on a chain
that the tracker does not follow until the stream pauses for six cycles.
The linked spans keep the tracker's boundaries checked meanwhile, because
a stream in sync finds each boundary at the end of the PDU before it. A
hunting stream's lanes are the linked candidates and then the others that
the hunt can take, held in order of start, so the predictor takes the last of them with a
digest as the header that the hunt finds, and keeps the one with a digest
before it as an alternative, in case the last digest mismatches. The
tracker's hunt likewise takes the good lane that starts last. The
alternative is stepped
beside the prediction, its boundary spans take the lanes after the
prediction's, and the tracker's state after the hunt's beat, six stages
back, decides between the two. The filter counts the candidates one stage
ahead of the lane choice, for three points of possible loss of sync (the
beat's start and two that the predictor gives two stages ahead), and
registers each set of lanes with their PLEN and the offset of the next
boundary, so that the predictor's loop can step a hunt in the same cycle as
the lane choice. The predictor forms the hunt for the set of its own point
and for the beat's start, and picks between them at the end of its loop.
The filter matches the predicted boundaries both against the state of
the predictor's loop and against the state of an earlier beat, and selects
between the two lane sets at the lane registers. Each verifier
computes CRC32C over the 24 or 72 header bytes and compares the digest. The
tracker stage follows the verifiers, so for every beat it knows the result
of each lane. A hunting stream enters sync at the last confirmed header of
the beat, in the same cycle, which avoids chasing boundaries that have
already passed. In sync, at most two boundary spans end in one beat, so two
verifiers cover in-sync line rate, and each further verifier adds hunting
candidates per beat.

The straddle pool keeps the bytes of a header left incomplete when its
stream switches. It is allocated by 256-bit word with a free list per
macro, so a fragment of up to 32 bytes takes one word and a 76-byte one
three words in three macros, read and written in one access. The context
keeps the word indices. The pool has one posted write slot with forwarding,
because a save and a restore can fall in one cycle on the single port.

Segment pipeline
----------------

The segment side has 14 stages, numbered from 0 at the beat register. A
record is written into the FIFO 14 ``seg_clk`` edges after the edge that
accepts the beat in which its header's span ends.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - beat register, index and length checks, distance to the stream's
       previous beat, time base, context read request
   * - 1
     - context read register to the bank macros
   * - 2
     - read data and write buffer match, sequence compares, next sequence
       number
   * - 3
     - newest context word (in-flight write, write buffer or macro),
       contiguity, straddle read of a stored fragment
   * - 4
     - window assembly
   * - 5
     - window register, filter field compares, candidate decode, floor
       masks and link marks, crossing flags, stream tail after the beat
   * - 6
     - candidate register, linked and other candidates counted in order of
       start for three floors with their PLEN and next boundary offset,
       earliest crossing start, predictor's header decode and floors
   * - 7
     - order register, boundary prediction and its alternative for the
       beat or the hunt, lane selection from the loop's state and from an
       earlier beat's, chosen at the lane registers
   * - 8
     - lane registers and window copies, verifier block and CRC32C parts,
       field alignment
   * - 9
     - verifier sum tested for zero, aligned fields to the tracker
   * - 10
     - verifier results, header decode and per-offset outcomes, lanes
       judged, earlier state chosen
   * - 11
     - boundary loop
   * - 12
     - tracker state, context write, fragment save, counters
   * - 13
     - record register, FIFO slot choice and write enable

A stream whose next beat follows within nine cycles keeps its state and its
last 75 bytes in the pipeline and neither posts its context nor saves a
fragment. A later resume reads the context and, for a stream in sync, its
saved fragment. The four context banks share one write buffer of seven
entries, drained oldest first into a bank that is not being read, and
``in_ready`` falls when five entries are held, counting a post still in its
register. Legal beat orders hold at
most three.

The context word holds, from bit 0: the history flag, the expected
sequence number (32 bits), the tracker state (bytes to the next boundary,
the count of bytes of the open span, the span class, the PLEN-known,
pending and sync flags, 37 bits in all) and the fragment (length and one
9-bit field per pool bank with a used flag, slot and index). Bits 127:104
are zero.

Each verifier takes a 91-byte block of the window, zeroes the bytes outside
the span and sums the CRC32C in eight parts in its first stage, and
compares the sum with a residue that depends on the start offset in its
second. The filter decodes the candidates in the window register's stage,
with a mark on each one that the PLEN of a plausible header at window
positions 21 to 80 reaches (PLEN bits 6:4 and 3:0 decoded apart, so that
each link is one AND), and selects the lanes two stages later. Two plausible headers never start
closer than three bytes apart (the flags byte after a start has bits 7:4 at
zero and the byte two after it is HLEN), so the lane count runs over 24
groups of three starts.

Core pipeline
-------------

The core reads a record from the FIFO, hashes its key and reads both
candidate sets in the fetch stage, compares the keys inside each bank as
the read data arrives, decides in the next stage and queues the output
record. A bank writes an update straight into its macro when the bank is
not read in that cycle, and otherwise into a one-entry write buffer; the
bank is kept unread in the cycle in which its update would find the buffer
full. The decide stage forwards the last update. Aging checks expiry
against a precomputed time range split across the read and decide stages,
and retries its set when the capsule just before it changed that set. The
egress queue holds four compact entries, and the 256-bit output record is
assembled only at the output register, whose flops drive ``out_data``
directly.

The record FIFO crosses its 7-bit Gray pointers through ``sync`` and marks
an empty record slot with a zero type. The read side reads the register
file at the read pointer for a new address and, while the word there is not
yet written, in every cycle until it is; a written word stays on the read
data without another read until the record is taken, so the core sees the
register file's outputs directly. The writer cannot reach an entry before
the read pointer has left it. A flush runs as a request and acknowledge in
each direction. After the segment's flush the read side also waits until
its synchronized write pointer reads zero, because nothing answers the
write side's clear.

Rates
-----

The segment side accepts a full beat every cycle in any beat order as long
as switches into one context bank are at least two cycles apart. The core
side pairs one capsule per cycle unless one bank's write buffer is full.

Short capsules can outrun pairing for a while. Back-to-back 28-byte
responses arrive at 32 / 28 x 1.5625 = 1.79 G records/s, against 1.475 G
pairings/s and one output record per core cycle. A monitor must not hold
back the capture path, because lost payload puts streams out of sync, so
FIFO room never lowers ``in_ready``. A record that finds no room is dropped
and counted, and a drop notice follows. No record is lost while the records
average at least 34 bytes of stream over any window of the FIFO's depth,
because 1.5625 x 32 / 34 = 1.47 G records/s is below the pairing rate.
Every command-and-response mix meets that bound, since a command PDU is at
least 72 bytes long.

Pairing
-------

A key is the pair (stream index bits 9:1, CID). The key selects a set in
bank *b* (0 to 3) and another in bank *b*\ +4 through two independent hashes
(``interface.rst`` gives them). A command goes into the set with fewer valid
ways. A command and its response therefore read both candidate sets (two
reads) and write one way, 3 accesses over 8 banks, or 0.375 accesses per
bank-cycle at one capsule per cycle.

Two choices matter at depth. In a random-key model at steady occupancy, one
choice loses 9% of inserts at 1,024 outstanding commands and 29% at 2,048.
The reference model with the block's two hashes gives the curve below
(``tests/model/run.sh``, 400,000 inserts per point). The two hashes share
key bits, so the choices are not fully independent: ideal independent hashes
lose 0.10% at 1,024 commands against 0.25% here. Every lost insert makes an
OVERFLOW record and counts.

.. list-table:: Inserts lost with two choices
   :header-rows: 1

   * - Outstanding commands
     - Lost
   * - 256
     - 0.000%
   * - 512
     - 0.005%
   * - 1,024
     - 0.253%
   * - 1,536
     - 1.835%
   * - 2,048
     - 5.506%

Time and aging
--------------

The segment time base loads ``in_time`` with every beat whose time is later
than its own and otherwise advances by 0.64 ns each cycle (a 5-bit fraction
in 1/25 ns that adds 16 each cycle). After 1,024 idle cycles it sends a time
record through the FIFO, so aging sees time advance while traffic stops.
Between resets, times move forward only: a late segment sent again carries
an older capture time, which must not age fresh commands. The hub's time
can hold any 48-bit value when a reset ends, so after a reset of either side
the time base takes the first beat's ``in_time`` and a time record sent
ahead of every other record sets the core time, whatever their values. Ages
are signed 40-bit differences, and a negative age counts as 0.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
   * - ``core_clk``
     - appliance PLL through the core OCC
     - 677.9 ps (1.475 GHz)
     - 20 / 8 ps
   * - ``seg_clk``
     - hub clock through the segment OCC
     - 640 ps (1.5625 GHz)
     - 19 / 8 ps
   * - ``shift_clk``
     - chip test controller, shift only
     - 10 ns
     - 300 / 8 ps

``core_clk`` and ``seg_clk`` are asynchronous. They meet only at the record
FIFO's Gray pointers, the reset synchronizers, the FIFO's reset and status
synchronizers and the OCCs' scan-enable synchronizers. Those paths are
bounded by ``set_max_delay`` of 640 ps with the hold check cut.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks timed
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``seg_clk``
   * - ``shift``
     - 1
     - 1
     - ``shift_clk`` through both OCC muxes, scan ports at 4 ns
   * - ``capture``
     - 1
     - 0
     - ``core_clk``, ``seg_clk`` through the OCC gates, no path between
       them captured

On-chip clock controllers
~~~~~~~~~~~~~~~~~~~~~~~~~

Each OCC is a clock gate (ICG) on the PLL clock, a clock mux to
``shift_clk`` selected by ``test_mode`` and ``scan_en``, a scan-enable
synchronizer and a pulse counter. The synchronizer and the counter run on
the raw PLL clock. The pulse count (1 or 2) sits in two scan flops clocked
by the OCC output, loaded through the chain while ``scan_en`` is high, so
they are on their own domain's chains. The synchronizer and counter flops
are the only flops off the chains, because they must run while the chains
shift.

The gate's test-enable pin is tied low. Its enable comes only from the
counter, which holds it open in ``func`` and, in ``capture``, opens it for
exactly the programmed pulses. Taking ``scan_en`` on that pin would pass
PLL edges during shift and extra pulses at capture. The mux select changes
only while both of its inputs are low: the tester holds ``shift_clk`` low
around the ``scan_en`` edges, and the gate is closed then.

After the synchronized fall of ``scan_en`` the counter waits a fixed 16 PLL
cycles (about 10 ns) before the first pulse, so that ``scan_en`` has
settled at every scan flop. The ``scan_en`` tree's latest arrival must stay
below that wait.

The first pulse comes at the 19th PLL edge after ``scan_en`` falls: two
synchronizer edges, 16 wait edges, then the pulse. A pulse count of 2 gives
two pulses, and every other value (0, 1 or 3) gives one, so a chain filled
with all zeros or all ones still captures once. The gate then stays closed
until ``scan_en`` rises again.

A capture cycle therefore runs as follows:

#. Shift the chains with ``test_mode`` and ``scan_en`` high.
#. Hold ``shift_clk`` low and lower ``scan_en``.
#. Wait for the capture window: 2 synchronizer cycles, 16 wait cycles and
   the programmed pulses of each PLL clock.
#. Raise ``scan_en`` and shift the result out.

Functional clock gates below the OCCs take ``scan_en`` on their test-enable
pin.

Every memory macro has a clock gate of its own in its wrapper, because the
macros' models charge their clock energy on every edge whatever the
enables. A ``sram_*`` wrapper opens its gate with the chip enable, and
``regfile_64x64`` opens the write clock with the write enable and the read
clock with the read enable. Like the other functional gates, these take
``scan_en`` on the test-enable pin:

* ``func``: a macro sees a clock edge only in a cycle that reads or writes
  it. Its outputs hold in the other cycles.
* ``shift``: ``scan_en`` holds every gate open, and the macros see each
  ``shift_clk`` pulse, with enables from the chain contents. The macros
  are not on the chains, and their contents are not used in test.
* ``capture``: ``scan_en`` is low, so a gate passes an OCC pulse only when
  the launched state enables that macro, as in ``func``.

The gates sit below the OCC outputs in the tree, and each macro clock pin
is held to its domain's insertion and skew budgets like a flop.

Registers that load only with a valid carry an enable in the RTL, and
synthesis turns each such enable into a kit clock gate (ICG) in front of
the registers that share it. The gate's enable includes the register's
synchronous reset, so a reset reaches the registers through an open gate.
The scan stage of the layout joins every inferred gate's test-enable pin to
``scan_en``, as for the macro gates:

* ``func``: a gated register sees a clock edge only in a cycle that loads
  it or resets it, and holds its value in the other cycles.
* ``shift``: ``scan_en`` holds every gate open, so each flop on the chains
  sees every ``shift_clk`` pulse whatever its enable.
* ``capture``: ``scan_en`` is low, so a gate passes an OCC pulse only when
  the enable computed from the shifted-in state is high, as in ``func``.
  A capture pulse therefore tests the enable logic too.

A gated branch hangs below its gate in the domain's tree and is held to the
same insertion and skew budgets as the free flops.

Scan
~~~~

In ``shift`` mode ``shift_clk`` drives every flop on the chains through
both OCCs. There are 24 chains, split between the two domains in
proportion to their flop counts. No chain spans two domains, and chain
lengths match within 10%. The ASAP7 scan flop has only an inverted output,
so a chain inverts at every stage. No ASAP7 scan flop has an asynchronous
reset, so all functional flops use synchronous resets.

Resets
~~~~~~

Each reset pin goes through a three-flop synchronizer on its own OCC output
clock. Assertion and release are both synchronous, so no flop sees the pin
change at an arbitrary time. ``in_ready`` clears from the second stage, one
edge before the segment logic enters reset, so the hub never sees
``in_ready`` fall inside its setup window. Each domain's synchronized reset
is synchronized again into the other domain to flush the record FIFO.

Floorplan
---------

The hub directly north has frozen its ports, so both wide interfaces sit
on the north edge in the hub's order: ingress bits ascending from the west,
then the clocks and resets at the midline, then egress.

Size
   Utilization counts standard cells, taps and macros over the core. The
   27 macros take 33,694 um\ :sup:`2` (20 x 1,404.5, 3 x 1,556.1 and
   4 x 234.1). With about 12,000 um\ :sup:`2` of cells after scan, 62%
   gives a core of about 73,700 um\ :sup:`2`, or 321 x 229 um at 1.4:1.
   The exact outline follows from the first scan netlist and is frozen with
   the RTL, which is frozen as of 756fd5e: a die of 342.036 x 245.160 um
   around a core of 339.88 x 243.00 um (aspect 1.399), which the scan
   netlist of the frozen RTL fills to 61.8% at the floorplan
   (``runs/first_signoff.rst``). After freeze an RTL change needs a reason
   from a report, a review or a failing test. Release 1.1 changed the RTL
   for power and area and froze it again with its own outline: a die of
   340.632 x 244.080 um around a core of 338.47 x 241.92 um (6,268 sites by
   896 rows), which the 1.1 scan netlist fills to 62.1% at the floorplan.
   Release 1.0's outline would have held it at 61.4%.

Pins
   The 356 ingress pins take the west half of the north edge, about 160 um,
   at 0.45 um pitch on M5. The 258 egress pins take the east half. The
   clock and reset pins sit together at the midline. Scan and test pins sit
   on the west edge, far from the wide buses.

Macros
   Every macro pin is on the macro's west edge in M4. Each pairing bank is
   a face-to-face pair: way 0 mirrored (pins east), a channel of about
   12 um, way 1 unmirrored (pins west). The bank's compare, forwarding and
   write buffer sit in that channel, so the pairing loop stays local. The
   eight banks form two rows of four in the south-east, about 185 x 176 um,
   with bank *b* directly above bank *b*\ +4 so that a key's two sets share
   one channel column. No macro is rotated by 90 degrees, because that
   would turn the M4 pins across their routing direction. The context pairs
   sit in the west next to the tracker. The straddle column and the FIFO
   sit where the two regions meet, with the FIFO's read side toward the
   pairing field. Halos leave room for about five hold buffers in front of
   each macro input at the fast corner.

.. code-block:: text

   north edge: in_* bit 0 at the west ... in_* | clocks, resets | out_* ... east
   +--------------------------------------------------------------------+
   | ingress, filter, tracker, verifiers (seg)       | egress, config   |
   |                                                 | pairing issue    |
   |  context x4 (face-to-face pairs)  straddle x3   +------------------+
   |                                   FIFO x4 ----> | pairing banks 0-3|
   |  seg logic                                      | pairing banks 4-7|
   +--------------------------------------------------------------------+

Routing
   Signal routing uses M1 to M7. M8 and M9 carry only the power grid.

Power
   The block is fed from the chip's bump array, a VDD and a VSS bump in
   every 50 x 50 um cell, landing on the M9 straps. Those points are the
   sources of the static IR check, which must stay within 3% of the supply
   on each rail. Each bump lands on a crossing of an M9 and an M8 strap of
   its own rail, where the via array joins the two layers: the M9 strap
   nearest to the cell's quarter point across (VDD) or three-quarter point
   (VSS), and the M8 strap nearest to the cell's middle in height. SRAM power is estimated per macro: 3.0 mW for 256x128,
   2.5 mW for 64x256 and 1.0 mW for 64x64. Figures that rest on these
   estimates are estimates.

   The grid has rails on M1 and M2, straps on M5 (every 5.4 um a rail,
   every 2.16 um over macros), M6 (5.4 um) and M7 (10.8 um), and a mesh of
   1.8 um straps on M8 and M9, a VDD and a VSS strap every 6.25 um. A
   single M9 strap a rail under each bump column dropped about 20 mV along
   its own length at this block's power density, and the deck allows no M8
   or M9 wire wider than 2 um, hence the mesh.

Clock tree
~~~~~~~~~~

Each tree's insertion delay, from the clock pin through the OCC to the
flops, must stay at or under 380 ps in all three modes, and skew within 60
ps in each domain, to balance with the hub's tree. From the midline of the
north edge the farthest flop is about 390 um of wire away. At the slow
corner an estimate gives about 280 ps with SLVT OCC cells and clock
buffers, trunks on M6 and M7 and two leaf levels. The same tree started
from x = 185 um, after the ingress pins, would give about 415 ps, and 436
ps with the 5% late derate. Both OCCs are therefore placed next to the
clock pins, and each tree starts there.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
   * - ``in_*`` inputs
     - input delay 290 ps of 640 (350 ps left inside)
   * - ``in_ready``
     - output delay 320 ps (320 ps left inside)
   * - ``out_*`` outputs
     - output delay 305 ps of 677.9
   * - ``out_ready``
     - input delay 340 ps
   * - scan ports
     - 4 ns of 10 ns
   * - crossings
     - ``set_max_delay`` 640 ps, hold cut

Every port is driven by a BUFx2 and loaded with 4 fF (10 fF on scan
outputs). Setup is checked at SS (0.63 V, 100 C) with 5% OCV, hold at SS
and FF, in all three modes. SLVT cells must stay at or under 32% of all
cells.

Verification
------------

The self-checking testbench compares the block with a record-level
reference model. Each run is listed with the review finding it covers in
``design_review.rst``. The sustained workload measures the two rates:
``ingress_bytes_per_cycle`` in a line-rate phase of full beats with a
command-and-response mix inside the 34-byte bound (goal 31.9), and
``pair_capsules_per_cycle`` in a phase of short-response bursts that fill
the FIFO (goal 0.97). The project's own scripts check what the sign-off
command does not: insertion delay and skew per domain and mode, SLVT share,
chain count and lengths, utilization and pin order, the ``scan_en`` tree's
latest arrival, a scan shift through every chain, a four-state reset
simulation and the OCC simulation over every pulse setting.
