Pipit-SSM interface
===================

Pipit-SSM (``pipit_ssm``) schedules up to 1,024 streams on a calendar wheel
and builds one 64-byte frame header for each frame decision. It serves one
400GbE port of the network-test chip. Headers leave on a valid/ready bus to
the frame assembler, which adds payload and FCS. Configuration, memories and
counters are reached over a daisy-chained register ring.

This page describes what you see at the ports and through the registers. It
is the reference for the testbench and the reference model. How the block is
built is in the plan (Pipit-SSM plan).

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Range
     - Default
     - Meaning
   * - ``NUM_MOD``
     - 3 to 6
     - 3
     - Modifier lanes, so modifiers applied per frame

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     -
     - Core clock, 850 MHz (1.176 ns)
   * - ``ring_clk``
     - in
     -
     - Register ring clock, 125 MHz (8.0 ns), asynchronous to ``clk``
   * - ``rst_n``
     - in
     - async
     - Reset of both clock domains, active low
   * - ``hdr_data[511:0]``
     - out
     - clk
     - Header, byte 0 (first on the wire) in bits 511:504
   * - ``hdr_desc[63:0]``
     - out
     - clk
     - Frame descriptor
   * - ``hdr_valid``
     - out
     - clk
     - Header and descriptor valid
   * - ``hdr_ready``
     - in
     - clk
     - The frame assembler takes the header
   * - ``port_start``
     - in
     - clk
     - One-cycle pulse: start the port
   * - ``port_stop``
     - in
     - clk
     - One-cycle pulse: stop the port
   * - ``time_tick``
     - in
     - clk
     - One-cycle pulse: advance the slot time by one slot
   * - ``ring_in_vld``, ``ring_in_sop``, ``ring_in_dat[31:0]``
     - in
     - ring_clk
     - Ring words from the previous node
   * - ``ring_out_vld``, ``ring_out_sop``, ``ring_out_dat[31:0]``
     - out
     - ring_clk
     - Ring words to the next node
   * - ``scan_en``
     - in
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     -
     - Test mode: synchronised resets follow ``rst_n`` directly
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     -
     - Scan chain inputs and outputs

In functional operation ``scan_en`` and ``test_mode`` are held at 0.

Clocks and reset
----------------

``rst_n`` is synchronised into each clock domain. Hold it low for at least
three ``ring_clk`` periods (24 ns) with both clocks running. A shorter pulse
that only one domain samples still resets both. The core enters reset on its
own synchronised request or on the ring node's, and leaves reset only after
it has seen the ring node's registers cleared. The ring node enters reset on
its own synchronised request, and for one ``ring_clk`` cycle on the core's;
it leaves reset only after it has seen the core in reset. With both clocks
running, the core is in reset (``hdr_valid`` 0) within five ``clk`` cycles
after ``rst_n`` falls, and the ring node within four ``ring_clk`` cycles; the
core leaves reset at most 40 ns after ``rst_n`` rises, and the ring node at
most 48 ns after. A pulse shorter than one ``ring_clk`` period that falls
between two ``ring_clk`` edges is sampled by the core alone, and still resets
both domains. No ring word that reached the node before the reset acts after
it.

While the core is in reset, ``hdr_valid`` is 0 and ``port_start``,
``port_stop``, ``time_tick`` and ``hdr_ready`` are ignored. While the ring node
is in reset, ``ring_out_vld`` is 0 and every ring word is dropped. From the
first cycle after a domain leaves reset, its inputs are taken.

Reset clears the port state (idle), the calendar occupancy, the displacement
of every stream, every queue, register and counter, and the LFSR states. It
does not clear the memories: write the stream configuration, stream state,
templates, descriptor sets and lists after power-up.

Header bus
----------

A header moves in a cycle in which ``hdr_valid`` and ``hdr_ready`` are both 1.
``hdr_valid`` never depends on ``hdr_ready`` in the same cycle. While
``hdr_valid`` is 1 and ``hdr_ready`` is 0, ``hdr_data`` and ``hdr_desc`` hold.
Headers leave in the order of their frame decisions.

.. list-table:: Frame descriptor ``hdr_desc``
   :header-rows: 1

   * - Bits
     - Field
   * - 63:54
     - Stream ID
   * - 53:40
     - Frame length in bytes, from the stream configuration
   * - 39:8
     - Sequence number of the frame
   * - 7:0
     - Template number

Port control
------------

The port has four states: idle, seeding, running and draining.

* ``port_start`` in idle starts seeding. In draining it is held, and acts when
  the port reaches idle. In seeding or running it is ignored and counted as an
  ignored start.
* ``port_stop`` in seeding or running starts draining. In every state it
  cancels a held start. A stop and a start in the same cycle act as a stop.
* Seeding places each enabled stream, in stream order and one a cycle, at its
  start slot in lap 0, or in the first slot after it with a free entry. The
  port then runs.
* Draining: no slot is scanned any more. Visits already taken out of the
  calendar emit all their frames. When every queue and pipeline stage is
  empty, the header pipeline's output included, so that the last header has
  moved on the header bus, the calendar is emptied, every displacement is
  cleared, and the port is idle. Stream state (sequence, fraction, list index) is kept, so a later
  start continues each stream's sequence.

``time_tick`` advances the slot time ``now`` by one while the port runs. A
tick in the same cycle as a stop still counts. ``now`` starts at 0 (lap 0,
slot 0) at each start.

Scheduler
---------

Slot time
~~~~~~~~~

A slot time is 15 bits: lap (6 bits) and slot (9 bits), so 512 slots a lap
and 64 laps before the slot time wraps. Each slot holds four entries. An
entry holds a stream ID and the lap in which the stream falls due.

The scan reads the slot at slot time ``scan``, one slot a cycle at most, while
``scan`` is not after ``now``. An entry of that slot falls due when its lap is
the scan's lap. Due streams are visited, entries of one slot in the order of
their index, 0 to 3. A stream placed in a slot takes the free entry with the
lowest index.
``now`` runs at most 256 slots ahead of ``scan``. A tick that would take it
further is lost: ``now`` holds and the lost-tick counter counts.

While a visit waits to be reinserted, the scan reads on only while it is
fewer than 27 slots past that visit's slot, so a late insert lands at most 32
slots past the slot where its stream was found, before a spill or a retry.

Visits
~~~~~~

A visit of stream ``i`` with burst ``B`` makes ``B`` frame decisions on
consecutive cycles, unless the header bus holds them back. Frame ``j`` of
the visit (``j`` = 0 to ``B`` - 1) carries:

* sequence ``Q + j``, where ``Q`` is the stream's stored sequence,
* list index ``(X + j) mod LL``, where ``X`` is the stored list index and
  ``LL`` the list length.

The visit stores sequence ``Q + B``, list index ``(X + B) mod LL`` and
fraction ``(A + F) mod 2^24``, where ``A`` is the stored fraction and ``F`` the
fraction gap. The carry ``c`` is 1 when ``A + F`` reaches ``2^24``.

Reinsertion
~~~~~~~~~~~

Each stream has a scheduled slot time ``sched`` and a displacement ``disp``
(0 to 31 slots) by which it was placed after it. The visit aims the stream at

``t = sched + G + c``

where ``G`` is the integer gap. ``t`` is the new scheduled slot time.

* Late insert: if ``t`` lies less than 3 slots after ``scan``, or before it,
  the search starts at ``scan + 3`` instead, and the late-insert counter
  counts. ``t`` lies at most 32,000 slots after ``scan``, so a wrapped distance
  ``(t - scan) mod 2^15`` above 32,001 counts as before.
* Spill: the stream takes the first free entry of the first of the four
  slots from the search start that has one. Placed ``d`` slots after the
  search start (``d`` = 1, 2 or 3) counts a spill of depth ``d``.
* Overflow: with no free entry in those four slots, the stream waits in a
  retry queue, counted as an overflow, and is placed later. Each retry
  searches four slots from ``s``, four slots past the start of the search
  before it, or from ``scan + 3`` if ``s`` lies less than 3 slots after
  ``scan`` or before it. A retry can start up to 32,252 slots after ``scan``,
  so for a retry only a wrapped distance ``(s - scan) mod 2^15`` of 32,256 or
  more (the 512 slot times before ``scan``) counts as before. The stream is
  never lost. Streams leave the retry queue first in, first out. The order of a
  retry's search and the first searches of visits already started is free. A
  visit counts one overflow however many searches its stream waits, and a
  placement from the retry queue counts no spill and no late insert.
* The displacement stored is the placed slot time less ``t``, at most 31;
  beyond that the schedule slips and only 31 is stored.
* While a stream waits in the retry queue, no new visit starts, so that the
  retry gets the next free search. A crowded wheel therefore lowers the
  decision rate rather than losing streams.
* A stream whose enable reads 0 when it falls due makes no frames, counts no
  visit, keeps its state, and leaves the wheel until the next start.

``scan`` in these rules is the scan position at the time of the insert.
Visits leave the due queue one a cycle. The insert of a slot's first due
visit is visible to a scan read of the same slot from the eighth cycle after
that slot was read, and each visit ahead of a stream in its slot delays its
insert by one cycle more. So a stream with a burst of 8 and a gap of 8 that is
the first due visit of its slots fills the line at one tick a cycle; a gap-8
stream behind another due visit in its slot is late at one tick a cycle. An
entry written for a later lap is never taken as due in the current lap.

Seeding places a stream with ``sched`` equal to its placed slot time and
``disp`` 0.

Rate
~~~~

A stream with gap ``G + F / 2^24`` is visited once per ``G + F / 2^24`` slots
over a long run, within one visit, while the wheel is not oversubscribed and
no tick is lost. The decision rate is one frame decision a cycle while enough
visits are due, with every stream active, up to and including an offered load
of exactly one decision a slot, for start slots as in the bench's line-rate
run: 1,000 decisions per 1,000 cycles at offered loads of 1.00 and 1.01.

A stream's own visits cannot come closer than the loop: an insert is seen
from the eighth cycle after its slot's read, so at one tick a cycle a stream
with a gap below 8 slots is late on every visit and ticks are lost. A single
gap-7 stream at one tick a cycle gets 874 visits per 1,000 due, with the
scan's lag at its limit of 256 (``make probe-gap7``; runs, Release 1.2
trials). Gap 8 is placed exactly where the stream is the first due visit of
its slots. A gap-8 stream that shares a third of its slots with a slow stream
due before it is late on 1,987 of 2,012 visits and never catches up; the line
then makes 997.1 decisions per 1,000 cycles at load 1.00, and ticks are lost.

The line rate is lost wherever a slot with two due visits is followed by a
slot whose four entries are all occupied, in any lap: each such pair costs a
slot read. At most two due visits in a slot is not enough. At one tick a cycle
and load 1.00, a gap-8 stream of burst 4 alone in its slots, with 1,023 slow
streams (burst 1, gap 2,048) in pairs in 256 slots off the multiples of 8,
mostly side by side, four entries in each of those slots and two due visits
in 128 of them each lap, makes 940.6 decisions per 1,000 cycles; the scan's
lag reaches 256 and ticks are lost.

Where due visits gather in slots, the rate falls further. With the slow
streams' places drawn at random (up to four entries a slot, a gap-8 stream at
half the line), the line-rate run's own draw makes 904 to 913 decisions per
1,000 cycles at loads 1.00 and 1.01, spills past three slots, and the gap-8
stream falls about one visit in ten behind its rate (runs, Line rate). Other
random draws give 896 to 905 at load 1.00 and 904 to 920 at 1.01. The
schedule itself then queues up to 79 cycles of decisions ahead of a visit;
how much a traffic generator meets depends on the start slots that the user
writes. A scheduler that meets the line rate for gathered places was not found
within the block's area (plan, Release 2.0).

Header edits
------------

Each frame decision builds a header from its stream's template and
descriptor set, in this order.

1. The header starts as template ``T`` (64 bytes). 16-bit word ``w`` (0 to 31)
   is bytes ``2w`` (high) and ``2w + 1`` (low).
2. Modifiers. For ``k`` = 0 to ``NUM_MOD`` - 1, record ``k`` of descriptor set
   ``D`` writes its value into word ``offset_k`` unless its type is off. A
   later record overrides an earlier one on the same word.
3. Signature, when enabled: word ``SO`` gets ``{6'b0, stream ID}``, words
   ``SO + 1`` and ``SO + 2`` the frame's sequence, high half first. These
   override modifiers.
4. CRC-32, when the signature is enabled: the CRC-32 of IEEE 802.3 (the zlib
   ``crc32``) over bytes 0 to 63 in order, with the IPv4 checksum word (when
   IPv4 is enabled), the L4 checksum word (when an L4 kind is set) and the
   two CRC words taken as zero. It is written to words ``SO + 3`` and
   ``SO + 4``, high half first. A receiver that zeroes those words and
   computes the CRC-32 of the header gets the same value.
5. IPv4 checksum, when enabled: the IPv4 header is words ``IO`` to ``IO + 9``
   (IHL 5). Word ``IO + 5`` gets the one's complement of the one's-complement
   sum of those ten words, with word ``IO + 5`` taken as zero.
6. L4 checksum, when the kind is UDP or TCP: the coverage is words ``IO + 6``
   to 31 except word ``LO``. With ``old`` the template's L4 checksum, the new
   checksum is

   ``~fold(~old + sum over covered w of (new_w + ~old_w))``

   in 16 bits, where ``old_w`` is the template's word, ``new_w`` the word after
   steps 2 to 5, the sum is taken in integers, and ``fold`` adds the carries
   above bit 15 back in until the value fits 16 bits. For UDP a template
   checksum of 0 stays 0 (no checksum), and a new checksum of 0x0000 is sent
   as 0xFFFF. For TCP the result is sent as computed.

Offsets are 5-bit word indices. Fields must lie inside the header
(``SO`` at most 27, ``IO`` at most 22) and must not overlap one another;
otherwise the result is not specified. Fields here are the signature words,
the IPv4 header and the L4 checksum word. A modifier may name any word, and
later steps overwrite it.

Modifier values
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Code
     - Value (16 bits)
   * - off
     - 0
     - none
   * - increment
     - 1
     - ``(P[15:0] + P[31:16] * seq) mod 2^16``
   * - LFSR random
     - 2
     - ``(P[31:16] & ~P[15:0]) | (lfsr_k[15:0] & P[15:0])``
   * - list word
     - 3
     - word ``P[2:0]`` of the frame's list row

``P`` is the record's 32-bit parameter and ``seq`` the frame's sequence.

Each lane ``k`` has a 32-bit LFSR. A frame uses the lane's state, and every
lane then steps once, for every frame decision whatever the record's type.
A step is ``s = (s >> 1) ^ (s[0] ? 32'h8020_0003 : 0)``. Writing lane ``k``'s
register sets its state. The n-th frame decision after the write (n = 0, 1,
...) uses the state after n steps. A seed written while the port runs
applies from some later decision; which one is not specified.

The frame's list row is ``(LB + list index) mod 256``. List word 0 is row bits
127:112, word 7 is bits 15:0.

Memories
--------

Every memory row is reached over the ring in 32-bit words: word ``w`` of a row
is row bits ``32w + 31`` to ``32w``.

.. list-table:: Stream configuration, one 128-bit row per stream
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - Enable
   * - 15:1
     - Integer gap ``G``, 1 to 32,000 slots
   * - 39:16
     - Fraction gap ``F``, in 2^-24 slots
   * - 42:40
     - Burst ``B`` less 1
   * - 50:43
     - Template ``T``
   * - 58:51
     - Descriptor set ``D``
   * - 66:59
     - List base ``LB``
   * - 74:67
     - List length ``LL`` less 1
   * - 83:75
     - Start slot
   * - 97:84
     - Frame length
   * - 127:98
     - Zero

.. list-table:: Stream state, one 64-bit row per stream
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - List index ``X``
   * - 31:8
     - Fraction ``A``
   * - 63:32
     - Sequence ``Q``

A template is four 128-bit rows: row ``k`` holds bytes ``16k`` to
``16k + 15``, byte ``16k + m`` in bits ``127 - 8m`` to ``120 - 8m``.

.. list-table:: Descriptor set, 256 bits (two rows: row 0 is bits 127:0)
   :header-rows: 1

   * - Bits
     - Field
   * - ``39k + 1 : 39k``
     - Record ``k`` type (``k`` = 0 to 5; records from ``NUM_MOD`` on are unused)
   * - ``39k + 6 : 39k + 2``
     - Record ``k`` word offset
   * - ``39k + 38 : 39k + 7``
     - Record ``k`` parameter ``P``
   * - 238:234
     - IPv4 header word offset ``IO``
   * - 239
     - IPv4 checksum enable
   * - 244:240
     - L4 checksum word offset ``LO``
   * - 246:245
     - L4 kind: 0 none, 1 UDP, 2 TCP, 3 none
   * - 251:247
     - Signature word offset ``SO``
   * - 252
     - Signature enable
   * - 255:253
     - Zero

The field table uses 6 x 39 + 22 = 256 bits, so every value of ``NUM_MOD``
fits.

A list row is 128 bits: eight 16-bit list words.

Register ring
-------------

Words
~~~~~

A ring word moves on each ``ring_clk`` cycle with ``ring_*_vld`` = 1. A packet
is a header word (``sop`` = 1) and the words that its header counts; cycles
with ``vld`` = 0 between them are idle and do not end the packet. The node forwards
every word two ``ring_clk`` cycles after it arrives, changed only as below.

.. list-table:: Packet header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - Hop count
   * - 27
     - Done
   * - 26
     - 1 read, 0 write
   * - 25:20
     - Word count less 1 (1 to 64 words)
   * - 19:16
     - Wait words (reads)
   * - 15:0
     - First word address

* A header with done = 1 passes unchanged, with its packet.
* A header with done = 0 and a hop count above 0 leaves with the hop count
  less 1.
* A header with done = 0 and hop count 0 is taken: it leaves with done = 1.

A taken write carries its data words after the header. Word ``j`` is written
to address ``A + j``; ``A + j`` wraps from 0xFFFF to 0x0000. The words pass
unchanged.

A taken read is followed by the wait words, then one slot for each word read,
then one status word. The node fills slot ``j`` with the word at ``A + j``. When
a word is not ready as its slot passes, the slot passes unchanged. The node
replaces the status word with 1 if every slot was filled and 0 otherwise.

A read is over once its status word has passed or a header has ended it. The
core sends no more of its words once the next ring word reaches it; those
already on their way, at most 9 (the 8 words of the FIFO out of the core and
the core's output register), are dropped by the node at one a ``ring_clk``
cycle. A read with at least 8 wait
words is always ready while the ring runs at 125 MHz and ``clk`` at its rated
speed, except:

* a read of the template, descriptor and list memories while the frame
  assembler holds ``hdr_ready`` low: such a read waits for the header pipeline
  to move, and comes back not ready once a later ring word has reached the
  core;
* a read whose header arrives less than 16 ``ring_clk`` cycles after the end
  of a read that was ended or came back not ready: the words of that read
  still on their way go first.

Reads of other addresses are ready also while the bus is held. A template,
descriptor or list write is written while the bus is held as when it moves,
and ring words go on being taken.

A header that arrives before the words of a packet taken by this node are
complete ends that packet: the rest of a write is not written, the rest of a
read passes unfilled, and a ring error is counted. The header that ends a
packet starts its own packet; each ended packet counts one ring error, also
when packets are ended back to back.

Into the core, words cross through a FIFO of 8 words. A word that arrives
while it is full is lost; each run of lost words counts as one ring error.
The rest of a write after a lost word is not written. The core takes one word
a cycle and waits only for one memory access at a time, never for the words
of a read, so words are lost only while ``clk`` is slow or stopped.

A ring write acts in the core at most 20 ns after its last word reaches the
node, also behind reads that were ended or came back not ready: the words
ahead of it are taken one a cycle, with at most one memory access waited for
(``make probe-write-latency``, every run of the locked and directed benches:
19,623 writes, the longest 19.7 ns).

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - read
     - ``0x5353_0000 + NUM_MOD``
   * - 0x0001
     - STATUS
     - read
     - bits 1:0 port state (0 idle, 1 seeding, 2 running, 3 draining), bit 2 start held
   * - 0x0002
     - TIME
     - read
     - bits 14:0 ``now``, bits 30:16 ``scan``; held while the port is idle;
       each start sets ``now`` and ``scan`` to 0
   * - 0x0003
     - SCRATCH
     - read, write
     - 32 bits, no effect
   * - 0x0010 + ``k``
     - LFSR ``k``
     - read, write
     - lane ``k``'s LFSR state (``k`` below ``NUM_MOD``)
   * - 0x0020 + 2 ``c``
     - counter ``c``, low
     - read, write
     - bits 31:0
   * - 0x0021 + 2 ``c``
     - counter ``c``, high
     - read, write
     - bits 47:32 in bits 15:0
   * - 0x1000 + 4 ``i`` + ``w``
     - stream configuration
     - read, write
     - stream ``i``, word ``w``
   * - 0x2000 + 16 ``t`` + ``w``
     - template
     - read, write
     - template ``t``, word ``w`` (row ``w / 4``, word ``w mod 4``)
   * - 0x3000 + 8 ``d`` + ``w``
     - descriptor set
     - read, write
     - set ``d``, word ``w`` (row ``w / 4``, word ``w mod 4``)
   * - 0x3800 + 4 ``r`` + ``w``
     - list
     - read, write
     - row ``r``, word ``w``
   * - 0x4000 + 2 ``i`` + ``w``
     - stream state
     - read, write when idle
     - stream ``i``, word ``w``

Any other address reads as 0; a write there is dropped and counts as a ring
error. A write to ID, STATUS or TIME is dropped and counts as a ring error.

.. list-table:: Counters, 48 bits
   :header-rows: 1

   * - ``c``
     - Counts
   * - 0
     - Frames: headers moved on the header bus
   * - 1
     - Visits
   * - 2, 3, 4
     - Spills of depth 1, 2 and 3
   * - 5
     - Overflows
   * - 6
     - Late inserts
   * - 7
     - Lost ticks
   * - 8
     - Ready stalls: cycles with ``hdr_valid`` 1 and ``hdr_ready`` 0
   * - 9
     - Ring errors
   * - 10
     - Ignored starts

Reading a counter's low word also captures its high half, which the next
read of a high word returns. A write to either word clears the counter; a
count in the same cycle is lost.

Memory rows are written whole. The words of a row may be written in any
order, with its last word (word 3, or word 1 of the stream state) last: that
write writes the row, with the other words as last written to any row of that
memory. After a reset, write every word of a row. A row of the stream configuration whose gap is 0 or above 32,000 is
refused and counts as a ring error. A stream state write while the port is
not idle is refused and counts as a ring error. Other memories may be written
at any time; while the port runs, a write takes effect from the next read of
that row, which is not specified more closely.

Scan
----

In shift mode (``scan_en`` = 1, ``test_mode`` = 1) the 16 chains shift one bit a
clock from ``scan_in[k]`` to ``scan_out[k]``. Chains of ``ring_clk`` flops are
shifted by ``ring_clk``, the others by ``clk``. Each chain's length and clock
are listed in the integration notes (Pipit-SSM integration notes).
