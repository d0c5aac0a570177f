Pipit-SSM plan
==============

Pipit-SSM is built as one flat block, ``pipit_ssm``, in ASAP7 at 850 MHz, with
23 SRAMs. This plan gives the units, their pipelines and interfaces, the
memories, the clocks and resets, the floorplan and the test structures. What
the block does at its ports is in the interface description (Pipit-SSM
interface).

Planned size, corrected
-----------------------

The requirements estimate about 50,000 instances. Trial synthesis of the
frozen RTL (runs, NUM_MOD trial synthesis; ``make trial``) gives 77,271
instances at ``NUM_MOD`` 3, of which 77,248 are cells and 23 SRAMs, and
78,499 to 82,363 at ``NUM_MOD`` 4 to 6. ``NUM_MOD`` is therefore 3, the value
nearest the estimate. The layout adds scan, the clock tree, buffers and hold
repair: 91,914 placed and routed cells plus 8,168 taps in the base revision.
The parameter moves the count by only about 5,000 over its range; the
scheduler's flop arrays (2,048 occupancy bits, 5,120 displacement bits) and
the 512-bit header registers set it. The planned size is corrected to about
77,000 synthesised cells, as the architecture's names section now gives it.
The design is neither padded nor cut to meet the estimate.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - Reset control
     - ``ssm_reset``
     - both
     - Reset synchronisers and the reset handshake between domains
   * - Ring node (RN)
     - ``ssm_ring_node``
     - ring_clk
     - Hop counts, packet parsing, in-place read slots
   * - Ring FIFOs
     - ``ssm_async_fifo``
     - both
     - 8 words each way, Gray pointers over two-flop synchronisers
   * - Configuration master (CM)
     - ``ssm_cfg_master``
     - clk
     - Registers, counters, row staging, memory access
   * - Scheduler
     - ``ssm_scheduler``
     - clk
     - Port control (PC), wheel scan (WS), reinsertion (RI), frame expander (FX); CAL, ST and CFG
   * - Header pipeline
     - ``ssm_header``
     - clk
     - Header fetch (HF), modifiers (MOD), modifier apply (MA), checksums (CS), output stage (OS); TPL, DSC and LST

SRAMs sit behind ``ssm_ram_256x128`` and ``ssm_rf_128x64``, synchronisers
behind ``ssm_sync``. Clock gates are inferred in synthesis, with their test
enable on ``scan_en``.

Interfaces between units
------------------------

Memory port (CM to scheduler ``sch_*``, CM to header pipeline ``hmem_*``)
   CM raises ``req`` with ``we``, the memory select, ``addr`` and ``wdata``, and
   holds them until ``ack`` is 1 for one cycle. ``ack`` comes from a register,
   at the earliest one cycle after ``req`` rises. For a read, ``rvalid`` is 1
   for one cycle with ``rdata``, one or more cycles after ``ack``. CM has one
   request open at a time. On ``hmem_*``, CM raises ``hmem_late`` while a read
   waits and a later ring word has arrived; the header pipeline then returns
   a read that it cannot do while its stages hold with ``rvalid`` and
   ``hmem_rmiss`` and no data. The scheduler answers a stream state write while
   the port is not idle with ``ack`` and ``sch_refused`` together and writes
   nothing.

   ``sch_addr`` is the stream; ``sch_sel_st`` picks ST (64 bits, in
   ``rdata[63:0]``) over CFG. ``hmem_addr`` is ``{template, row}`` for TPL,
   ``{set, 1'b0, row}`` for DSC and ``{row, 2'b00}`` for LST.

Frame decisions (scheduler to header pipeline ``dec_*``)
   Valid/ready. ``dec_ready`` is a register of the header pipeline. A decision
   moves in a cycle with both high; the scheduler holds it while ``dec_ready``
   is low. ``dec_list_row`` is already ``(LB + list index) mod 256``.

LFSR access
   ``lfsr_we`` for one cycle writes ``lfsr_wdata`` to lane ``lfsr_lane``.
   ``lfsr_state`` holds every lane's state, lane ``k`` in bits ``32k + 31`` to
   ``32k``.

Events
   One-cycle pulses from the scheduler (``ev_visit``, ``ev_spill1`` to
   ``ev_spill3``, ``ev_overflow``, ``ev_late``, ``ev_lost_tick``,
   ``ev_ignored_start``) and the header pipeline (``ev_frame``,
   ``ev_ready_stall``) that CM counts.

Ring FIFO words
   Ring to core: 35 bits, ``{lost, tag[1:0], data[31:0]}``. ``lost`` means
   that one or more words were lost to a full FIFO before this one. Tags:
   ``RX_HEADER`` for a taken header, ``RX_DATA`` for a data word of a taken
   write, ``RX_CUT`` when a header that is not taken ends a taken packet. A
   taken header that ends one carries the cut in its bit 27 (done, 0 in every
   taken header), so each cut is pushed in the cycle of its header. RN steps a
   4-bit read tag at each taken read header and at each header that ends a
   taken read; a taken header carries the value it steps to in its hop count
   field, bits 31 to 28 (0 in every taken header). Core to ring: 36 bits,
   ``{read_tag[3:0], data[31:0]}``. CM sends a read's words with its
   tag until a later ring word reaches it; RN drops a word whose tag is not its
   own, fills a slot with the next word of its own tag, or, when none is
   there, lets the slot pass and drops that many of the read's words later.

Ring node
---------

Words are registered at ``ring_in`` and again at ``ring_out``: two cycles
through the node. RN parses packets, decrements hop counts, pushes taken
headers and write data into the FIFO, fills read slots from the return FIFO
and writes the status word. A full FIFO sets a lost flag that travels with
the next word pushed.

Configuration master
--------------------

CM pops a word a cycle. It decodes the address map, writes registers, stages
row words in one buffer for each memory, and requests a memory write when a
row's last word arrives. The staged row is registered near its memory
group. A read request pushes its words to the return FIFO, waiting while it
is full. A read ends as soon as a later ring word has reached CM, which RN
pushes only after the read's slots or as the header that ends it, and a read
whose row comes back missed ends the same way; so ring words go on being
taken, and CM waits only for one memory access at a time. Counters are 48
bits, with one holding register for the high half.
CM checks a configuration row's gap before its write, and counts ring errors
(lost words, cut packets, refused rows, writes to read-only addresses and
unmapped addresses).

Scheduler
---------

Port control (PC) is the four-state machine of the interface description.
Seeding walks the streams, one a cycle: it reads CFG, and places each enabled
stream from its start slot, probing four slots a cycle forward until one has
a free entry (2,048 entries for 1,024 streams, so one always has).

The occupancy array (OCC) holds a valid bit for every calendar entry: 512
slots by 4 entries, 2,048 flops, written as one 4-bit register per slot with
its own address decode and enable. The displacement of every stream (5 bits,
1,024 streams) is in flops too.

Wheel scan (WS)
   ``now`` advances on ``time_tick`` while running, at most 256 slots ahead of
   ``scan``. The scan reads slot ``scan`` when ``scan`` is not after ``now`` and
   the read condition of its release holds (Release 1.1, Wheel scan). In
   release 1.0 it holds four credits of the 8-entry due queue: each read takes
   four, and the due test returns those it does not use, so reads in flight
   are counted. Release 1.1 counts the credits of the read in flight by its
   occupancy, bounds the scan's lead over a waiting visit, and holds the scan
   one cycle for a late-placed visit while the frame expander runs short.

Reinsertion (RI), one visit per cycle, edge by edge from the scan's address
register (E0):

* E0 the scan register holds slot ``s``. E1 CAL captures it. In the same edge a
  snapshot of OCC for slot ``s`` is registered, without the entry that a
  calendar write captured on that same edge sets. The lap-tag compare runs on
  the macro output against that snapshot, and due entries leave OCC and enter
  the due queue at E2. An entry written on or after the read's edge is
  therefore never due in the current lap.
* E2 the due-queue head, a register, drives the row address of all four CFG
  and all eight ST banks, and the displacement of the stream is read. E3 the
  macros capture. E4 their outputs are registered; the bank is selected after
  these registers.
* E4 to E5: fraction add, ``t = found slot - displacement + gap + carry``,
  clamp to ``scan + 3``, and the OCC bits of ``t`` to ``t + 3`` are read.
* E5 to E6: spill pick, corrected by the pick still in flight. E6 write
  registers, OCC set. E7 CAL and ST capture the writes.
* A slot read captured from E8 on sees the entry: the loop is 8 cycles.

A visit with no room in its four slots enters the retry queue (8 entries).
Retries use cycles in which no visit reaches the pick, with the target moved
on by four slots. A retry's start is late, and clamped to ``scan + 3``, only
when it lies less than 3 slots after the scan or in the 512 slot times before
it: it can lie up to 32,252 slots ahead, beyond a first search's 32,000. Due-queue pops stop while any retry waits, so that the
retry gets the next free search (with pops stopped only above three entries,
a retry could wait for thousands of cycles under a visit every cycle), and
while the visit FIFO lacks room, by registered flags. The
scan stalls with RI. A ring access to CFG or ST while the port runs takes the
cycle of a due-queue pop that is held back for it.

Frame expander (FX)
   A visit FIFO of 16 entries decouples RI from frame emission. A visit of
   burst ``b`` makes ``b`` decisions on ``b`` cycles, with sequence ``s`` to
   ``s + b - 1`` and the list index stepping modulo the list length.

Header pipeline
---------------

Header fetch (HF)
   Reads TPL0-3, DSC0-1 and LST for each decision; outputs registered. CM's
   accesses ride through the stages as a token. In a cycle in which the
   stages hold, an open access is finished: a write goes to the macro pins at
   once (a macro's output holds on a write, so a waiting frame's row stays),
   and a read not yet done is returned as missed once ``hmem_late`` is set.
   A registered idle flag (no stage, output register or skid entry holds a
   header) goes to port control, which ends draining only with it.

Modifiers (MOD, ``NUM_MOD`` lanes)
   Each lane makes a 16-bit value. The increment's product is split over two
   stages. Values and one-hot word selects are registered, then copied once
   for each template quarter.

Modifier apply (MA)
   Four quarters of 128 bits, each beside its template macro. Each word takes
   the last enabled modifier that names it, then the signature words.

Checksum and signature (CS)
   CRC-32 over the 64 bytes as they leave MA, with the checksum and CRC words
   as zero, in two stages. Then the IPv4 checksum and the L4 update, each
   one's-complement sum over two stages.

Output stage (OS)
   The output register and a two-entry skid buffer. ``hdr_ready`` reaches only
   the skid's control and the output register's enables. Every other stall in
   the header pipeline comes from one registered hold flag; the SRAMs' chip
   enables follow it, so a held read is not lost.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Organisation
   * - Calendar
     - CAL0-3, ``fakeregfile_128x64``
     - Slot ``s`` in bank ``s[1:0]``, row ``s[8:2]``; four 16-bit entries ``{stream, lap}``, each written alone through the mask
   * - Stream state
     - ST0-7, ``fakeregfile_128x64``
     - Stream ``i`` in bank ``i[9:7]``, row ``i[6:0]``
   * - Stream configuration
     - CFG0-3, ``fakeram_256x128``
     - Stream ``i`` in bank ``i[9:8]``, row ``i[7:0]``
   * - Templates
     - TPL0-3, ``fakeram_256x128``
     - Template ``t`` at row ``t`` of all four; TPL ``k`` holds bytes ``16k`` to ``16k + 15``
   * - Descriptor sets
     - DSC0-1, ``fakeram_256x128``
     - Set ``d`` at row ``d`` of both
   * - List
     - LST, ``fakeram_256x128``
     - Row = list base + list index

Every SRAM input comes from a register, and every SRAM output goes into a
register before any logic, but for the calendar's lap-tag compare.

Clocks and resets
-----------------

``clk`` is 1.176 ns (850 MHz) and ``ring_clk`` 8.0 ns, asynchronous; the
950 MHz grade of release 1.2 takes ``clk`` to 1.0526 ns, and the layout is
built at that period (section Release 1.2). In shift mode both run at 10 ns. Words cross between them only through the two FIFOs. The reset
is synchronised into each domain by ``ssm_sync``; logic behind it resets
synchronously. The core holds its request, and is in reset while either
domain's hold is set, until it has seen the ring's registers cleared
(``ring_reset``, set at the edge at which they clear). The ring's registers
clear on the ring's own hold, which it keeps until it has seen the core in
reset, and at one edge on its synchronised copy of the core's hold, with no
register stage between, so that they are cleared before the core's cleared
FIFO pointers reach them. So a short pulse resets both, and neither domain
takes a FIFO pointer from the other before that pointer was cleared.
``test_mode`` makes each domain's reset follow ``rst_n`` directly.

Floorplan
---------

The core is sized from the synthesised cell area and the 18,820 um2 of SRAM
at 52% utilisation, 1.4 times as tall as wide: 205.1 x 287.3 um for
``NUM_MOD`` 3, inside a 2.16 um margin. Data flows west to east and north to
south.

* North band, tops flush with the core: CFG0-3 (CFG0 flush west, CFG1 and CFG2
  back to back, CFG3 against the first register-file stack), then six
  two-high stacks of register files (ST0-7, then CAL0-3, CAL2 and CAL3 flush
  east). Occupancy, wheel scan and reinsertion sit in the channels below and
  between them, beside the calendar and stream-state pins.
* Middle band: DSC0-DSC1, TPL0-TPL1 and TPL2-TPL3, each pair back to back
  with its pins facing the channels, where the modifier-apply quarters sit
  beside their templates.
* LST stands alone, flush with the west and south edges. With seven
  256x128 macros in pairs one must stand alone, and the east edge's southern
  half must stay clear.
* South band: checksums; the output stage is fenced in the south-east corner,
  within reach of both pin sets.

Macros are R0 or MY, abut back to back or stand flush with the core edge,
and face pin channels of at least 14 um (17.6 um in the north band). Rows end
1.08 um short of each macro side, and an M5 blockage covers each SRAM's pin
column, so that no via lands on the 0.024 um deep pins (runs, Routing R1, R2
and F1). No macro lies within 20 um of the east edge's southern half or the
south edge's eastern two thirds.

Pins: the header bus and ``hdr_ready`` on the east edge's southern half, in
order from the south-east corner, rising northward (counterclockwise; the ECO
revision keeps this order on the south edge's eastern two thirds, rising
eastward); ring and port control on the west edge,
``clk``, ``ring_clk`` and ``rst_n`` at its middle; scan on the north edge. The
grid has M1 and M2 rails, M5 straps over the SRAMs to reach their M4 supply
pins, M6 and M7 straps and an M8 and M9 mesh, with the block's supply pins on
M9. Signals use M2 to M7.

Clock tree
----------

``clk`` enters at the middle of the west edge. A BUFx16f beside the pin
drives one trunk wire to a BUFx12f near the core centre, and a balanced tree
of LVT BUFx12 and BUFx16f buffers follows, with the skew bounded at 40 ps and
double spacing on the upper levels. Clock wires are estimated on M5. The SRAM
clock pins are taken off before the tree is built and each is hung, through
a buffer of its own, on the tree net whose arrival matches the registers:
left to the tree builder, the SRAMs were clocked 78 ps early. Clock gates sit
inside the tree and are not counted as sinks; the skew over the flop and
SRAM clock pins is measured by the project's clock script. ``ring_clk`` has
its own small tree.

Test
----

Full scan: every flop is a scan flop except the first stage of each
synchroniser. 16 chains, sized by flop count; ``ring_clk`` flops have chains
of their own. Chains are stitched by location after the first global
placement.

Release 1.1
-----------

Release 1.1 makes one frame decision a cycle with every stream active at an
offered load of exactly one decision a slot, which release 1.0 missed (996
decisions per 1,000 cycles at loads 1.00 and 1.01 in the line-rate run; runs,
Line rate). It changes the wheel scan's read condition only: no port, memory,
clock, register or register-map change, and no other unit's logic. The
sources are the released ones with ``eco/rate.patch`` applied by make to a
copy; the layouts are a functional ECO of the base's routed layout and the
ECO revision's pin stages run again on it.

Wheel scan, release 1.0
   The scan reads slot ``scan`` while ``scan`` is not after ``now`` and the
   due queue (8 entries) has four free entries for every read in flight: with
   a read whose address is registered, only when the queue will be empty. At
   one tick a cycle the scan can never gain on ``now``, so every cycle in
   which it does not read is one slot of lag for good, and over a window the
   decision rate is one less the lag's growth per cycle. Each slot that holds
   two due visits leaves one in the queue for a cycle and costs a read; in
   the line-rate run that is 78 cycles in the 20,480-cycle window at load
   1.00 and 79 decisions (runs, Line rate).

Wheel scan, release 1.1
   The scan reads slot ``scan`` while ``scan`` is not after ``now`` and all of
   the rules below hold. ``scan`` is the scan register: the slot the next read
   takes. A visit is *issued* in the one cycle after the due queue gives it up,
   when it sits in the reinsertion's E2 register; the issued visit is no longer
   counted in the queue.

   * Credits (DR-19). The due queue's entries after this cycle's push and
     pop, plus the due entries that the read whose address is registered can
     still bring, plus four for the new read, are at most 8. The read in
     flight brings at most the entries set in its occupancy snapshot, less
     the entry that a calendar write captured on that read's own edge sets:
     that entry is never due in this lap (DR-1). A pick or write still in the
     reinsertion registers (E5 to E7) reaches the calendar after the read's
     edge, so it is never due to that read either; the compare stage's due
     entries are already in the queue count. A new read is charged four,
     since its slot's occupancy is not read until the next cycle. The credit
     path runs from the address register through the occupancy's 512-way
     selection to the read decision in one cycle. A registered form (the
     occupancy taken at the scan's slot a cycle earlier, four flops) was
     built and dropped: it needs a second 512-way selection, about 1,400
     cells, which with the rest of the change put the functional ECO over its
     2,000-cell cap; the layout closes the combinational path by resizing
     cells on it (runs, Release 1.1 layouts).
   * Lead (DR-18). While a visit waits in the due queue, the scan reads only
     while it is fewer than 27 slots past the head's found slot. The scan is
     then never more than 27 slots past a waiting visit, moves on at most two
     slots more before that visit's gap add, and the clamp places a late visit
     at most 32 slots past its found slot, before a spill (up to 3) or a retry
     (4 each); 27 is below what the displacement absorbs (31, less the 3-slot
     clamp). The reference model's exactness bound follows: a target at least
     32 slots past the found slot is placed exactly.
   * Held pops (R3-3). While the reinsertion holds the due queue's pops (its
     registered flag: the visit FIFO lacks room, or a retry waits) and a visit
     waits in the queue, the scan does not read. The line then has the FIFO's
     visits of work, and a read would only move the scan further past the
     waiting visit. Without this rule two holds of the header bus at load
     1.00 would each let the scan run 27 slots past a waiting gap-8 stream,
     whose displacement would then carry that lateness.
   * Recovery hold (R3-1, R3-4). A visit that waits while the scan reads on is
     placed late by the slots the scan moved on (the clamp is ``scan + 3`` at
     its gap add), and while the scan reads every cycle its displacement
     carries that lateness from visit to visit: four burst-1 gap-8 streams in
     one slot each gain a slot a visit until the displacement saturates at 31
     and the schedule slips (the review run, built with the credit and lead
     rules alone, lost two visits of each). So while the issued visit has a
     displacement of 8 or more (above a retry's 4 and a spill's 3) and the
     visit FIFO will hold fewer than two visits after this edge, the scan
     holds for that one cycle: the visit's gap add sees the scan one slot
     nearer and its displacement shrinks by one. The hold waits for the frame
     expander to run short, because a held read costs a decision when the
     line is full: without that condition the run at load 1.01 made 930
     decisions per 1,000 cycles.

   A slot with two due visits no longer stops the scan. One case still does
   (R3-2): a slot with two due visits followed by a slot whose four entries are
   all occupied, in any lap, since the read in flight is charged by occupancy
   and the new read four. Charging the new read by its own slot's occupancy
   needs a second read port on the occupancy array or more registers, which
   lie beyond the wheel scan; the case stays open. Where due visits gather
   (places drawn at random), both releases make 899 decisions per 1,000
   cycles, and the schedule's own backlog, 21 to 79 cycles, mostly exceeds
   the 31 slots that the displacement carries (runs, Line rate): meeting
   the line rate there needs a change of the architecture, not of the scan.

   The inputs are the issued visit and its displacement (the reinsertion's
   E2 register and the displacement array's read), the visit FIFO's count
   after the edge and the reinsertion's pop flag, all at the scheduler's top;
   the reinsertion unit, the frame expander and the memories are unchanged.

Layout of release 1.1
   A scripted stage on a copy of F4's routed database (DR-20): the key points
   (register inputs, clock-gate enables, outputs, macro inputs) whose logic
   differs between the 1.0 and 1.1 synthesised netlists are found by proof,
   only their cones are rebuilt from the 1.1 synthesis, reading F4's nets of
   equal function, and the old gates left without loads are swept. Key points
   are compared in each netlist's own structure, as the sign-off's
   equivalence proof meets them: where the 1.1 synthesis maps unchanged logic
   otherwise (part of the CRC) and that prover, at its effort, leaves the
   point open, the point is rebuilt in the 1.1 structure too. New cells are
   placed near their fan-in and fan-out with every other cell locked, changed
   nets are routed incrementally, and setup and hold are repaired only on
   paths through the change: the new cells and the cells in the changed key
   points' fan-in may be resized, and buffers count against the 2,000-cell
   cap. No clock cell, register, macro, pin or outline changes (DR-21: the
   patch adds and removes no register, so the fixed base's chains are F4's).
   The ECO revision's pin stages then run unchanged on the fixed base.


Release 2.0 (planned; stopped before the RTL)
---------------------------------------------

Release 2.0 was to make one frame decision a cycle where due visits gather in
slots (the slow streams' places drawn at random), which releases 1.0 and 1.1
miss (904 decisions per 1,000 cycles on release 1.1 in the line-rate run of
this plan; runs, Line rate). It was planned as a derivative: a change of the
scheduler's RTL only, with memories, ports, clocks, the register map and
every other unit unchanged, and a new layout in F4's outline, pins and macro
places. The plan below was run cycle for cycle, with the other structures the
architecture names and some beyond them, before any RTL (design review,
DR-24), and it stops there: no structure tried holds the line, and those that
come nearest break the interface's visit order and cost several times the
area that the outline leaves (DR-26; runs, Line rate: release 2.0
structures).

Assumptions. One tick a cycle at the line (the hardest case); gaps of 1 and
more (the interface's range); the reinsertion's calendar write is not
forwarded to the compare stage, so an entry is seen by a read only through
the macro; entries of one slot are visited in entry order and slots in slot
order (Pipit-SSM interface, Scheduler).

Wheel scan, release 2.0 as planned
   The calendar is banked by ``slot[1:0]``, so slots ``s`` and ``s + 1`` lie in
   different banks, each with its own read port. Cycle by cycle, from the
   scan's decision (E0, as in the reinsertion's listing above):

   * E0, decision. A single read of slot ``scan`` under release 1.1's rules.
     A paired read of ``scan`` and ``scan + 1`` when, besides those rules,
     both slots are not after ``now`` (the lag counter is at least 2), the
     credits admit both slots, and DR-23's condition holds (below). The scan
     register steps by the slots read (0, 1 or 2).
   * E1, address. CAL captures both addresses; the occupancy array gives both
     slots' bits, less the entry that a calendar write captured on this edge
     sets (DR-1, for each slot). A pair always takes one even and one odd
     slot, so the array's selection can be split into two 256-way halves
     rather than doubled.
   * E2, compare. Each slot is compared with its own lap: the second slot of a
     pair that starts at slot 511 belongs to lap + 1 (mod 64), across the
     slot-time wrap too (DR-25). Due entries of both slots leave the
     occupancy array (a second clear port) and enter the due queue in slot,
     then entry order: up to eight entries in one cycle.
   * Credits (DR-2, DR-19, at E0). The queue's entries after this cycle's
     push and pop, plus the entries that the read in flight may bring (its
     slots' occupancy at E1, each less its landing entry), plus four for each
     slot of the new read, are at most the queue's depth.
   * DR-23, at E0. No second slot while a visit lies between its due test
     (E2) and its calendar write (E7): the compare stage finds one, the due
     queue or the retry queue holds one, or the reinsertion holds one from E2
     to E6; and none while the read in flight may hold a due entry (its
     occupancy at E1 is not empty). The late-insert clamp stays ``scan + 3``.
   * Reinsertion, at E3. The lead that the gap add uses counts the scan's step
     of that cycle (0, 1 or 2 slots); E4 to E7 are unchanged.
   * DR-18, at E0. The lead bound over a waiting visit stays 27 slots,
     counted in slots; under DR-23 no pair is taken while a visit waits, so
     the bound is met as in release 1.1.

What the runs show
   The loop from the read of a slot (E0) to the first read that sees the
   entry written back is eight cycles for a one-slot scan, and seven would
   do: the write is captured at E7 and a read whose address register holds the
   slot at E7 sees it. A gap-8 stream therefore has one cycle to spare after
   its gap add, which the clamp, taken at the gap add, does not use; a pair in
   that cycle keeps the calendar writes ahead of the scan (the
   ``pairs-gap-add`` variant). A pair also moves the scan one slot past the
   visits of its own first slot at once, so a rule that holds DR-23 for every
   visit allows a pair only where the first slot is known to hold no due
   entry, a slot with no entry in any lap (4.1 to 10.5% of the wheel's slots
   in gathered draws). With a gap-8 stream at half the line one of its visits
   is nearly always between its due test and its gap add, and paired reads
   within DR-23 are rare (547 over the whole run) and gain nothing (904).

   The decisive figure is not the lag. A variant that holds DR-23 exactly for
   the gap-8 stream, with a 16-entry due queue and no recovery hold, keeps
   the scan one slot behind ``now`` through the gathered window at load 1.00
   (no tick lost), and the window still makes 19,640 decisions of 20,480. The
   gap-8 stream waits in the schedule's dense stretches, for room in the
   visit FIFO or behind other due visits; its loop has one slot to spare, so
   the wait makes it late, its displacement saturates at 31 and its schedule
   slips. With no lag left to regain, no rule of when to read two slots can
   add a decision. With that stream at gap 16 instead (still half the line,
   eight slots to spare), the same pairs come within one decision of the line
   on both gathered draws. What shortens the gap-8 stream's wait lies outside
   the plan: offering the newest due visit first breaks the interface's slot
   order, and a visit FIFO of 32 costs 532 um2 alone; together they bring the
   gathered set to the line and leave the worst set (backlog 79) at 991 per
   1,000. A deeper due queue with a wider displacement (921) and a scan that
   reads ahead of ``now`` (907) do not reach the cause.

Area (DR-26)
   The paired read's datapath (second occupancy read and clear, second lap
   compare, an 8-wide push into the due queue, second bank selection) came to
   about 556 um2 over release 1.1 in the probe's form; a visit FIFO of 32
   adds 532 um2 and an 8-bit displacement with a 64-entry queue 2,557 um2 more
   than a 16-entry queue.
   F4's outline leaves about 300 um2 over release 1.0 (runs, Line rate:
   release 2.0 structures).

Release 1.2: the 950 MHz grade
------------------------------

Release 1.2 is a faster speed grade of the same block: release 1.1's function
exactly, with ``clk`` at 950 MHz (1.0526 ns) at SS, 0.63 V, 100 C with 5% OCV
and 35 ps setup uncertainty, and every other target of the requirements
unchanged (architecture, section 12). One database of each revision serves
both grades: the base F5 (header pins east) and the ECO revision E5 (release
1.0's pin ECO stages on F5's routed database) are built at 1.0526 ns and
signed off against the requirements' limits at 850 MHz and against the
grade's at 950 MHz. It is a drop-in for the top level: F4's outline (core
205.578 x 287.280 um, fixed in the floorplan script rather than sized from
the netlist), F4's pins and pin order, and the port budgets in picoseconds.

Sources. Release 1.1's patch is merged: ``rtl/``, ``tb/`` and ``model/`` carry
release 1.1's function, and the bench and model equal the locked ones. The
constraints take the core period from the mode's file
(``constraints/pipit_ssm_func.sdc`` at 1,176 ps, ``pipit_ssm_950_func.sdc`` at
1,052.6 ps, and the same for shift and the ECO revision); the crossings' bound
is one core period and the scan pins' budget a quarter of it (263.15 ps at the
grade). Releases 1.0 and 1.1 are rebuilt from their commits, each compared
with a lock made from its own tree's locked files (``make release-rebuild``).

RTL. No change: release 1.1's RTL is frozen for release 1.2. Trial 0 (runs,
Release 1.2 trials) laid out the merged RTL at 1.0526 ns and closed every
watched path physically, the flow's repair swapping cells to SLVT where
needed (3.2% of cells SLVT against a cap of 32%): placed, the read decision's
calendar branch +31.7 ps and its occupancy branch +43.9 ps, the E4 to E5 stage
+34.7 ps, the checksum to the output stage +75.8 ps; routed, sign-off's worst
setup at SS +75.2 ps. The restructured read decision that the design review
asks for (DR-28) was built and shown cycle-exact against release 1.1's in
lockstep, as a trial, and not taken: the levers' order allows RTL only where a
path cannot close physically. The E4 to E5 stage closes in one cycle as
built (DR-27).

Levers used, in the architecture's order. Vt swap and sizing by the flow's
repair at placement and after routing; no density change; no macro moved.
Useful skew was not used.

Area. The merged RTL synthesises to 79,316 instances and 12,172.9 um2 of
standard cells at 1.0526 ns (F4's netlist: 11,946.5 um2), a starting
utilisation of 52.48% in the fixed outline; the floorplan check holds it to
52% within 1%, which leaves about 25 um2 (DR-26).

Power and IR. The grade's SRAM power (2.24 mW a 256x128 memory, 1.35 mW a
128x64 register file, each accessed every cycle) raised the static drop on
F4's grid to 2.57% (VDD) and 2.76% (VSS) at the north-east register-file
stacks, against 3%. There each 8.4 um wide stack of two register files had one
M7 strap of each net above it, and its current ran up to 10.8 um along that
strap to the next M8 strap. M8 now has half M9's pitch (10.8 um): 1.61% and
2.10%, with M9, the supply pins, and every signal layer unchanged. M7 at half
its pitch as well gave 1.36% and 1.06%, but took signal tracks on M7, moved
the placement and cost 24 ps of setup; it was not taken.

The ECO revision's ready budget (DR-29). The ECO may not touch the clock side,
so F5 is routed only after a trial of the pin move on its clock tree
(``make pin-trial``: header pins south, the revision's port-net repair,
propagated clocks, OCV and clock-gating checks at 1.0526 ns, placement wires)
leaves ``hdr_ready`` at least 20 ps at 590 ps; the stage fails otherwise.
Trial 0's tree left +30.2 ps, and F5's, the same tree, the same.

Watched paths. ``make watched-paths`` reports the read decision's two credit
branches, the E4 to E5 stage, the checksum to the output stage and
``hdr_ready`` at placement, after the tree and routed, so that every trial is
read on the same paths.

