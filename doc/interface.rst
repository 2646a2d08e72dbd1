Puffbird-CPE interface
======================

Puffbird-CPE takes the capture hub's reassembled TCP payload on 1,024 byte
streams, finds the NVMe/TCP PDU boundaries in each stream, turns command and
response capsule headers into records and pairs each response with its
command. This page gives everything that you can see at the ports: the port
timing, the rules that decide which records appear, the record formats, the
configuration channel, the registers and the outcome wherever two requests
meet on one resource. The testbench and the reference model are written
from it.

Ports
-----

All ports are on the north edge except the test ports. ``in_*`` ports are
timed by ``seg_clk``, ``out_*`` ports by ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``in_valid``
     - in
     - 1
     - seg
     - A beat is offered.
   * - ``in_ready``
     - out
     - 1
     - seg
     - The block accepts a beat at this edge. Registered.
   * - ``in_data``
     - in
     - 256
     - seg
     - Payload, byte 0 in bits 7:0, byte 31 in bits 255:248.
   * - ``in_conn``
     - in
     - 11
     - seg
     - Stream index 0 to 1023, configuration channel 1024.
   * - ``in_seq``
     - in
     - 32
     - seg
     - TCP sequence number of byte 0.
   * - ``in_bytes``
     - in
     - 6
     - seg
     - Valid bytes, 1 to 32, starting at byte 0.
   * - ``in_time``
     - in
     - 48
     - seg
     - Capture time of the beat in ns.
   * - ``in_gap``
     - in
     - 1
     - seg
     - Payload was lost in this stream before this beat.
   * - ``out_valid``
     - out
     - 1
     - core
     - ``out_data`` holds a record.
   * - ``out_data``
     - out
     - 256
     - core
     - Output record.
   * - ``out_ready``
     - in
     - 1
     - core
     - The receiver takes the record at this edge.
   * - ``seg_clk``, ``core_clk``
     - in
     - 2
     -
     - Hub clock (640 ps) and core PLL clock (677.9 ps), asynchronous,
       at any ratio (``integration.rst``, Clocks).
   * - ``shift_clk``
     - in
     - 1
     -
     - Scan shift clock (10 ns), used only when ``test_mode`` is 1.
   * - ``seg_rst_n``, ``core_rst_n``
     - in
     - 2
     -
     - Resets, active low, synchronized inside the block.
   * - ``test_mode``, ``scan_en``
     - in
     - 2
     -
     - 0 in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - shift
     - Scan chains.

A beat moves at a ``seg_clk`` edge where ``in_valid`` and ``in_ready`` are
both high. ``in_ready`` does not depend on ``in_valid`` in the same cycle.
It is low only while the segment logic is in reset or initializing its
tables, and while a context bank's write buffer is full. It is never low for
want of room in the record FIFO.

A record moves at a ``core_clk`` edge where ``out_valid`` and ``out_ready``
are both high. ``out_valid`` never waits for ``out_ready``: a record is
offered as soon as it is ready, and ``out_data`` then holds still until it
moves. The output register loads whenever it is empty or its record moves.

Byte streams
------------

The hub gives each direction of a TCP connection its own stream index. The
two directions of connection *q* are streams 2\ *q* (host to controller) and
2\ *q*\ +1 (controller to host). A beat on index 1024 is a configuration
access. A beat on an index above 1024, or with ``in_bytes`` of 0 or above
32, is dropped and counted (``CONN_RANGE``, ``BAD_BEAT``). A dropped beat
counts once, in the first of ``CONN_RANGE``, ``BAD_BEAT`` and
``BAD_CONFIG`` that applies, and leaves the state of its stream as it was.

Each stream is either hunting or in sync. After the segment reset every
stream is hunting and has no history. A beat is contiguous with its stream
when the stream has history, ``in_gap`` is 0 and ``in_seq`` equals the
sequence number after the stream's last accepted byte. A beat that is not
contiguous discards the stream's partial header and puts the stream in hunt;
it counts in ``GAPS`` unless the stream had no history. Sequence numbers
wrap modulo 2\ :sup:`32`.

PDU headers
-----------

Every PDU starts with the 8-byte common header: type (byte 0), flags
(byte 1), HLEN (byte 2), PDO (byte 3) and PLEN (bytes 4 to 7, little
endian). Only these types are recognized:

.. list-table::
   :header-rows: 1

   * - Type
     - PDU
     - HLEN
   * - 0x02, 0x03
     - H2CTermReq, C2HTermReq
     - 24
   * - 0x04
     - CapsuleCmd
     - 72
   * - 0x05
     - CapsuleResp
     - 24
   * - 0x06, 0x07
     - H2CData, C2HData
     - 24
   * - 0x09
     - R2T
     - 24

A common header is plausible when its type is recognized, HLEN is the
type's, flag bits 7:4 are 0 and HLEN + 4·HDGSTF ≤ PLEN < 2\ :sup:`24`, where
HDGSTF is flag bit 0. The header's span is HLEN bytes, plus the 4-byte header
digest when HDGSTF is set, so a span is 24, 28, 72 or 76 bytes. The digest
is CRC32C (reflected polynomial 0x82F63B78, initial value and final XOR
0xFFFFFFFF) over the HLEN header bytes, stored little endian right after
them. ICReq and ICResp are not recognized, so a stream that carries them
falls out of sync and hunts for the next digest-carrying header.

In sync
~~~~~~~

A stream in sync knows the sequence number of its next PDU boundary. The
common header at a boundary must be plausible, or the stream goes to hunt
(``SYNC_LOST``). The next boundary lies PLEN bytes further. The header's
span is complete when its last byte has arrived, possibly several beats
later. At that point a header with HDGSTF set is checked against its digest.
A mismatch discards the header, puts the stream in hunt from its next beat
on and counts in ``DIGEST_ERR``. The rest of that beat is still followed
from the discarded header's PLEN. Otherwise a CapsuleCmd on an even stream
makes a command record and a CapsuleResp on an odd stream makes a response
record. A capsule on the other parity makes none and counts in ``PARITY``.

The block checks up to ``VERIFIERS`` header digests per beat. The spans at
the stream's predicted boundaries take them first, then the spans at the
boundaries of its alternative prediction, if it has one. The other
plausible spans that end in the beat take the rest: first the linked
spans, then those whose bytes all arrived since the latest point at which
the stream may have lost sync unseen, then the others, each in order of
start. A span is linked when a plausible header that starts at least 24
bytes before it, in the beat or in the stream's last 75 bytes before the
beat, has a PLEN that ends its PDU where the span starts. For a stream in
hunt the point of possible loss is where the hunt began, so the spans that
the hunt can take come before those that began earlier. For a stream in
sync it is the start of the beat after the one in which the span
of its last header ended, because that header's digest may have
mismatched, or where the hunt that found sync began if no span has ended
since. The prediction below gives the stream's state for this. Where the
stream's previous beat came six or more cycles earlier, that state is the
tracker's, and a stream in sync then has no such point. The
prediction follows the stream as described here and under Hunting, with
every digest taken as matching, so a hunting stream is predicted to find
sync at the last of its checked spans that carries a digest. Where the hunt
also checked an earlier span with a digest whose bytes before the beat
arrived since the hunt began, the latest such span gives the alternative
prediction: the stream's state after the beat where the hunt ends at that
span, as it does when the last one's digest mismatches. A hunt makes an
alternative only where the stream has none before the beat, or the beat
decides against the one it has. The alternative is stepped like the
prediction except that it never hunts, and it ends after a beat that leaves
it out of sync, unless that beat made it or decides it. The prediction and
the alternative start from the stream's own state, with no alternative,
when the stream's previous beat came six or more ``seg_clk`` cycles
earlier, and from those after that beat when it came one to five cycles
earlier. The first beat of the stream that comes five or more cycles after
the beat of the hunt decides the alternative by the tracker's state after
the hunt's beat, and the alternative ends there. A beat five cycles after
the hunt's beat decides after its lanes are chosen: where that state is the
alternative's, the alternative's state after the beat replaces the
prediction's. A beat six or more cycles after it decides before: where that
state is the alternative's, the beat steps from the alternative in place of
the prediction, and the beat's lanes follow the one that is kept.
So a stream in sync gets a check at every
boundary in each beat where at most ``VERIFIERS`` spans end at the
boundaries of its prediction and its alternative. Its prediction goes wrong
where a digest mismatched while the stream was in sync, or where a hunt
found neither the predicted header nor the alternative's (see Hunting), and
stays wrong until a beat of the stream comes six or more cycles after the
one before. Meanwhile each boundary whose PDU before it starts in the beat
or in the stream's last 75 bytes before it is a linked span, and it gets
its check where fewer than ``VERIFIERS`` spans that end in the beat come
before it in the order above. The in-sync header that gets no check keeps
the boundaries but makes no record, and counts in ``UNCHECKED``.

Hunting
~~~~~~~

A stream in hunt looks for a header whose span ends in the current beat and
that is plausible with HDGSTF set and whose digest matches. All the span's
bytes must have arrived contiguously since the stream's hunt began. Of
several such headers in one beat the last one wins, and the headers before
it in that beat make no record. The stream is then in sync at that header,
which makes its record as above, and the rest of the beat is processed in
sync. ``SYNC_FOUND`` counts these events.

Candidates are checked in the order given under In sync, up to
``VERIFIERS`` per beat. The prediction above takes a header whose digest mismatched as
matching where the stream was in sync, and where the hunt had checked it
last and the alternative does not hold either. So while the stream's beats
come within five cycles of each other the spans at the boundaries that this
header's PLEN gives are checked first, until the predicted chain meets a
header that is not plausible. Where that chain ends a header span or meets
such a header after the hunt began, the prediction moves the point of
possible loss past the hunt's start, and the spans that start between the
two take the lanes that the linked spans and the spans after that point
leave. This gives the following guarantee, which payload that reads as
headers at those predicted boundaries, as linked spans or, after such a
moved point, as ``VERIFIERS`` spans that end in the beat of the guaranteed
header, can break: a hunting
stream is in sync at the latest at the first digest-carrying header after
the gap whose whole span arrives in one run of the stream, that is, in
beats of that stream with no
other accepted beat between them (a configuration beat or a dropped beat
also ends a run). Bytes of the beat in which the stream lost sync never
count toward the guarantee, and idle cycles between the beats of a run do
not end it, however many. A header whose span crosses a switch to another
stream is also found when hunting was enabled as the stream was left and
the straddle pool had words for its bytes. Records of headers that start
after the gap and before that guaranteed header may therefore appear or
not; all later records appear. While ``HUNT_ENABLE`` is 0, hunting streams stay in hunt. After
``HUNT_ENABLE`` is set again, the guarantee counts only headers after that
write.

Headers across stream switches
------------------------------

When a stream in sync is left while the span of its current header is
incomplete, the bytes received of that span (1 to 75) are saved in the
straddle pool and restored when the stream's next beat arrives. The pool has
192 words of 32 bytes in three banks of 64, and a fragment takes one word
for each started 32 bytes, each word in another bank, so it holds 64
fragments of up to 96 bytes or 192 of up to 32 bytes. A fragment of *n*
words takes one word in each of the *n* banks with the most free words, the
lower bank first on a tie. If the words are not free the header is lost, the
stream goes to hunt and ``POOL_EMPTY`` counts it.

A hunting stream that is left while ``HUNT_ENABLE`` is 1 saves its bytes
from the earliest start, among its last 75 bytes and those received since
its hunt began, that may begin a header with HDGSTF set whose span runs past
the beat. Such a start holds a recognized PDU type, and the flags and HLEN
bytes that have arrived fit it (flag bits 7:4 clear with HDGSTF set, HLEN 72
for CapsuleCmd and 24 for the other types). PLEN is not checked, so a save
can be longer than the header needs. A hunting stream with no such start
saves nothing, and one that finds no free words keeps no bytes and is not
counted in ``POOL_EMPTY``. A gap and a segment reset free the stream's
words. A stream that resumes within 16 ``seg_clk`` cycles of its last beat
may take its bytes from the pipeline without using the pool.

Records
-------

The segment side makes at most two records per beat and sends them to the
core through the record FIFO (64 entries of two records). A capsule record
that finds no room is dropped and counted in ``FIFO_DROP``; once room
returns, a drop notice with the number of records dropped since the last
notice follows. The notice takes the next FIFO slot after the waiting
configuration answers, ahead of capsule records. No record is dropped while
the capsules of all streams together average at least 34 bytes per record
over any window of 64 FIFO entries. Configuration answers are never dropped
for want of room (see below).

The core pairs capsules at one record per ``core_clk`` cycle and delivers
one output record per cycle. Output records are 256 bits with the kind in
bits 255:252. Unused bits are 0. Times are in ns. A capsule time is the
``in_time`` of the beat that completed the header's span, as adjusted by
the time base (see Time).

.. list-table:: Output record fields
   :header-rows: 1

   * - Bits
     - Field
   * - 255:252
     - kind
   * - 251:242
     - stream index (the command's stream where a command is involved)
   * - 241:226
     - CID
   * - 225:218
     - opcode (SQE byte 0)
   * - 217:186
     - NSID (SQE bytes 4 to 7); DW0 of the CQE (bytes 0 to 3) in UNMATCHED
   * - 185:170
     - NLB (SQE bytes 48 and 49, CDW12 bits 15:0)
   * - 169:154
     - status (CQE bytes 14 and 15)
   * - 153:114
     - command time, low 40 bits
   * - 113:66
     - second time, 48 bits (response time, retirement time, or the new
       command's time)
   * - 65:26
     - latency or age, 40 bits, modulo 2\ :sup:`40` ns

Field offsets inside the PDU: the SQE starts at PDU byte 8 and the CQE at
PDU byte 8, so opcode is PDU byte 8, command CID is bytes 10 and 11, NSID
bytes 12 to 15, NLB bytes 56 and 57, response DW0 bytes 8 to 11, response
CID bytes 20 and 21 and status bytes 22 and 23. All are little endian.

.. list-table:: Record kinds
   :header-rows: 1

   * - Kind
     - Name
     - When
     - Fields
   * - 1
     - JOINED
     - A response found its command.
     - all command fields, status, response time, latency = response time
       minus command time
   * - 2
     - TIMEOUT
     - Aging retired a command.
     - command fields, core time at retirement, age
   * - 3
     - REPLACED
     - A new command carried the key of a stored one.
     - the old command's fields, the new command's time, new minus old time
   * - 4
     - UNMATCHED
     - A response found no command.
     - response stream, CID, DW0, status, response time
   * - 5
     - OVERFLOW
     - A command found both of its sets full.
     - command fields, command time in both time fields, latency 0
   * - 6
     - DROP
     - Capsule records were dropped on the segment side.
     - bits 31:0 count, time fields 0
   * - 7
     - READBACK
     - Answer to a register read.
     - bits 239:232 address, 231:216 tag, 31:0 value
   * - 8
     - ACK
     - Answer to a register write.
     - bits 239:232 address, 231:216 tag, 31:0 the access's write data

Records that come from FIFO records leave in FIFO order. TIMEOUT records
are placed between them wherever aging retires a command. A DROP notice
follows the last record that was sent before the drop.

Pairing
-------

A command is keyed by (*q*, CID) with *q* = stream index bits 9:1, so a
command on stream 2\ *q* and its response on stream 2\ *q*\ +1 meet. The
table has 8 banks of 256 sets of two ways. A key *x* = {*q*, CID} (25 bits,
*q* in bits 24:16) has one set in bank *b* and one in bank *b*\ +4:

- *b* = *x*\ [1:0] ^ *x*\ [11:10] ^ *x*\ [21:20]
- set in bank *b*: *x*\ [9:2] ^ *x*\ [19:12] ^ {5'b0, *x*\ [24:22]}
- set in bank *b*\ +4: {*x*\ [5:2], *x*\ [9:6]} ^ {*x*\ [15:12], *x*\ [19:16]}
  ^ {*x*\ [24:22], 5'b0}

The table behaves as if the core handled its records one at a time in FIFO
order, with each aging step between two of them:

- A command whose key is stored already replaces the stored entry in place
  and makes a REPLACED record for the old one.
- Otherwise the command goes to the set with fewer valid ways, the bank *b*
  set on a tie, in way 0 if free. With both sets full it is lost and makes
  an OVERFLOW record.
- A response whose key is stored removes the entry and makes a JOINED
  record, else it makes an UNMATCHED record.

Aging visits every set in turn whenever the core has no record to pair and
the output queue has room. It retires each valid entry whose age exceeds
``AGE_LIMIT`` and makes a TIMEOUT record. The age is the core time minus the
command time, taken as a signed 40-bit number. A negative age counts as 0.
``AGE_LIMIT`` = 0 stops aging. A full sweep takes 2,048 idle core cycles, so
with no traffic a command is retired within ``AGE_LIMIT`` plus one sweep
plus one time record interval (see Time) of its time.

With random keys at a steady number of stored commands, the reference
model loses about 0.25% of inserts at 1,024 outstanding commands and about
5.5% at 2,048 (``doc/plan.rst`` gives the curve).

Time
----

The first accepted beat after the segment reset loads its ``in_time`` into
the segment time base, whatever the value. After that the time base loads
``in_time`` with each accepted beat when ``in_time`` is later than the time
base, compared as a signed 48-bit difference, and otherwise advances by
0.64 ns in each ``seg_clk`` cycle. Configuration and dropped beats load it
like any other. It keeps a 5-bit fraction in steps of 1/25 ns, which a load
clears. Records carry the low 40 bits of the time base, and an answer
carries the time base of the cycle in which it enters the FIFO.

The segment side sends its whole time base to the core in a time record:
first after each reset of either side, once the time base has loaded and
ahead of every other record, and then after every 1,024 cycles without an
accepted beat. The core time register takes the time of that first record
whatever its value, so after a core reset it reads 0 only until then.
Otherwise it moves forward only, to the latest time of any record it reads,
and supplies the upper 8 bits of 48-bit times. A 40-bit record time is
extended to 48 bits as the time nearest the core time, so the time may
advance by less than 2\ :sup:`39` ns between two records.

Configuration
-------------

A beat on index 1024 carries one register access in its first 8 bytes.
``in_bytes`` must be at least 8.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - operation: 0x01 write, 0x02 read
   * - 1
     - register address
   * - 2, 3
     - tag, little endian, returned in the answer
   * - 4 to 7
     - write data, little endian

Every accepted access is answered by exactly one ACK or READBACK record,
unless a segment reset clears it first or a core reset finds it in the
record FIFO or the output queue. A segment register is read or written when
its beat is processed, in order with the beats around it. A core register
access travels through the FIFO and takes effect between the capsule records
before and after it. Answers wait in a queue of four that has priority over
capsule records for FIFO room and is not dropped. You may have at most four
accesses outstanding. An access that finds the queue full, or that has
another operation code or fewer than 8 bytes, is dropped and counted in
``BAD_CONFIG``. Reads of unmapped addresses return 0, and writes to them or
to read-only registers change nothing but are acknowledged.

Registers
---------

All registers are 32 bits. Counters wrap and are cleared by their domain's
reset.

.. list-table:: Segment registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x5046_4243
     - Block identifier.
   * - 0x01
     - ``PARAMS``
     - RO
     - ``VERIFIERS``
     - Bits 3:0 the number of verifiers.
   * - 0x02
     - ``SEG_CONTROL``
     - RW
     - 0x1
     - Bit 0 ``HUNT_ENABLE``. Bits 31:1 read 0.
   * - 0x10
     - ``BEATS``
     - RO
     - 0
     - Beats accepted on streams 0 to 1023 that pass the index and length
       checks.
   * - 0x11
     - ``CONN_RANGE``
     - RO
     - 0
     - Beats dropped for an index above 1024.
   * - 0x12
     - ``BAD_BEAT``
     - RO
     - 0
     - Beats dropped for ``in_bytes`` of 0 or above 32.
   * - 0x13
     - ``GAPS``
     - RO
     - 0
     - Beats not contiguous with their stream.
   * - 0x14
     - ``SYNC_FOUND``
     - RO
     - 0
     - Hunting streams that found a header.
   * - 0x15
     - ``SYNC_LOST``
     - RO
     - 0
     - Implausible headers at a boundary.
   * - 0x16
     - ``DIGEST_ERR``
     - RO
     - 0
     - In-sync headers whose digest did not match.
   * - 0x17
     - ``POOL_EMPTY``
     - RO
     - 0
     - Saves that found no free words.
   * - 0x18
     - ``PARITY``
     - RO
     - 0
     - Capsules on the wrong stream parity.
   * - 0x19
     - ``FIFO_DROP``
     - RO
     - 0
     - Capsule records dropped for want of FIFO room or while the core
       was in reset.
   * - 0x1A
     - ``BAD_CONFIG``
     - RO
     - 0
     - Configuration beats dropped.
   * - 0x1B
     - ``UNCHECKED``
     - RO
     - 0
     - In-sync headers left without a digest check.

.. list-table:: Core registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x80
     - ``AGE_LIMIT_LO``
     - RW
     - 1,000,000
     - Age limit in ns, bits 31:0.
   * - 0x81
     - ``AGE_LIMIT_HI``
     - RW
     - 0
     - Age limit bits 38:32 in bits 6:0; other bits read 0.
   * - 0x90
     - ``JOINED``
     - RO
     - 0
     - JOINED records made.
   * - 0x91
     - ``TIMEOUTS``
     - RO
     - 0
     - TIMEOUT records made.
   * - 0x92
     - ``UNMATCHED``
     - RO
     - 0
     - UNMATCHED records made.
   * - 0x93
     - ``OVERFLOWS``
     - RO
     - 0
     - OVERFLOW records made.
   * - 0x94
     - ``REPLACED``
     - RO
     - 0
     - REPLACED records made.
   * - 0x95
     - ``CAPSULES``
     - RO
     - 0
     - Capsule records taken from the FIFO, commands and responses.
   * - 0x98
     - ``CORE_TIME_LO``
     - RO
     - 0
     - Core time, bits 31:0.
   * - 0x99
     - ``CORE_TIME_HI``
     - RO
     - 0
     - Core time, bits 47:32.

Resets
------

Each reset is asserted and released synchronously to its own clock inside
the block, two edges after the pin changes. Hold each reset pin low for at
least two edges of its clock. With a pin low at a single edge, ``in_ready``
can already be high again at the edge where the segment logic enters reset,
and a beat accepted there is lost without being counted.

``seg_rst_n`` alone
   ``in_ready`` falls within two ``seg_clk`` edges of the pin falling, one
   edge before the segment logic enters reset. Beats in flight, stream
   states, saved fragments, segment registers and counters are cleared.
   After release the context table is cleared in 256 cycles, and
   ``in_ready`` rises when that ends. The record FIFO is flushed: records
   not yet read by the core are lost and not counted. The core keeps its
   table, registers and counters, and reads nothing until the segment side
   is out of reset. The first record it reads then sets the core time (see
   Time).

``core_rst_n`` alone
   ``out_valid`` falls within two ``core_clk`` edges of the pin falling.
   The output queue, core registers and counters are cleared, and the
   pairing table is cleared in 256 cycles after release. The record FIFO is
   flushed, and the records in it are lost. The segment side keeps
   accepting beats. Capsule records that it makes once it sees the core
   side in reset, and while the core is initializing, are dropped and
   counted in ``FIFO_DROP``. Once the core side reads again, the time
   record that sets the core time goes first, alone in its FIFO entry (a
   capsule record made in that cycle is dropped and counted too), and a
   DROP notice follows. Configuration answers wait in their queue.

In both cases the first beat or record after the reset ends is handled like
any other.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Back-to-back beats of one stream
     - Handled as one byte stream at full rate, without a stall.
   * - A stream switch whose context bank has a posted write
     - The read takes the newest state of the stream. ``in_ready`` falls
       only when the bank's write buffer is full, which needs switches into
       one bank in consecutive cycles.
   * - Same-set capsules one cycle apart
     - The second sees the table after the first.
   * - Insert and delete of one key in flight
     - A response one cycle after its command joins it.
   * - Aging and pairing on one set
     - Aging steps fall between capsules. Which side of a given capsule
       a step falls on is free, so a response that arrives within one
       sweep after its command's age passes the limit may join or be
       UNMATCHED after a TIMEOUT.
   * - Save and restore of one stream's fragment in one cycle
     - The restore gets the saved bytes.
   * - Configuration writes during traffic
     - A segment register write applies from the next beat on, a core
       register write from the next FIFO record on.
   * - Two configuration answers and a capsule record for one FIFO slot
     - Answers go first, in the order of their accesses.
   * - Each reset alone
     - See Resets.

Rates
-----

The block accepts a full beat in every ``seg_clk`` cycle (32 bytes, 400 Gb/s
at 1.5625 GHz) in any beat order in which switches into one context bank
(``in_conn[1:0]``) are at least two cycles apart. Configuration and dropped
beats are not switches into a bank. It pairs one capsule in every
``core_clk`` cycle unless one bank's write buffer is full.
