Pipit-SSM design review
=======================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row below is a fault that a case
showed, the fix that the plan now carries, and the test or run that covers
it. Rows DR-1 to DR-12 come from the first review (Pipit-SSM design review),
rows DR-13 to DR-17 from its review of the ECO revision and the hand-off,
rows R2-1 to R2-6 from a second reading of the plan, rows DR-18 to DR-22 from
the review of release 1.1's plan (one decision a cycle at exactly line rate),
and rows R3-1 to R3-7 from one reading of the 1.1 fix's plan, with only the
requirements and the plan, before its patch was laid out (section Release 1.1),
rows DR-23 to DR-26 and R4-1 to R4-10 from the review of release 2.0's
direction and one reading of its plan (section Release 2.0), and rows DR-27 to
DR-29 from the review of release 1.2, the 950 MHz grade (section Release 1.2).
Results name the run that produced them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, and result
   * - DR-1
     - With registered SRAM inputs and outputs the reinsertion loop was 8 to 9 cycles. A gap-5 stream aimed at scan + 2 was written on the edge the scan read that slot, and fell silent for 64 laps.
     - high
     - Loop restated edge by edge; write captured at E7, seen from E8. Targets nearer than scan + 3 are clamped. The scan stalls with reinsertion.
     - RTL assertion ``assert_no_write_behind_scan``; bench run ``line_rate``: one burst-8 gap-8 stream gives 1,000 headers in 1,000 cycles, and a catch-up with gaps 1 to 8 leaves no stream silent over 200 cycles. Result: bench check of the release 1.0 run on both revisions (commit a34c66c): pass.
   * - DR-2
     - Due-queue room ignored slot reads in flight: two all-due full slots on back-to-back cycles overflowed an 8-entry queue and lost a stream.
     - high
     - Four credits taken per slot read, unused ones returned by the due test.
     - RTL assertion ``assert_due_queue_no_overflow``; bench run ``workload`` seeds 1,024 streams into 256 consecutive full, all-due slots. Result: bench check of the release 1.0 run on both revisions (commit a34c66c): pass.
   * - DR-3
     - CRC-32 was computed before the stream ID and sequence were written, so every frame failed a receiver's CRC.
     - high
     - Signature words written in modifier apply; CRC over the header as it leaves, with only the checksum and CRC words as zero.
     - Every bench run recomputes the CRC of every header with a signature as a receiver would. Result: bench check of the release 1.0 run on both revisions (commit a34c66c): pass.
   * - DR-4
     - Spill offsets accumulated in each stream's period (about 0.14% slow at a typical load).
     - medium
     - Displacement per stream in flops, subtracted at the next gap add (widened to 5 bits by R2-3).
     - Bench runs ``workload`` and ``long_run``: spills of depth 1 to 3, and every stream's visit count within one visit of its rate. Result: bench check of the release 1.0 run on both revisions (commit a34c66c): pass.
   * - DR-5
     - 55-bit modifier records did not fit the 256-bit descriptor row above 4 modifiers.
     - medium
     - 39-bit records with one 32-bit parameter: 6 x 39 + 22 = 256 bits.
     - Field table of the interface description (6 x 39 + 22 = 256 bits); trial synthesis at 3 to 6 (runs, NUM_MOD trial synthesis). Result: all four build; bench run ``headers`` checks the model at 3 to 6.
   * - DR-6
     - Start and stop races put a stream in the wheel twice and duplicated sequences.
     - high
     - Port control as one state machine; start only in idle, held in draining; occupancy cleared only when every queue is empty.
     - Bench run ``ports``: start and stop in each state, in one cycle, a double start; every sequence of every run checked for loss or repeat. Result: bench check of the release 1.0 run on both revisions (commit a34c66c): pass.
   * - DR-7
     - Ring block writes overran a one-word handshake.
     - high
     - Dual-clock FIFO of 8 words each way with Gray pointers; overrun counted.
     - Bench run ``ring``: back-to-back 64-word block writes to every memory read back whole; an overrun forced by stopping ``clk`` counts one ring error. Result: bench check of the release 1.0 run on both revisions (commit a34c66c): pass.
   * - DR-8
     - Seeding 1,024 streams at one start slot needed about 25,000 flops of retry queue.
     - high
     - Seeding probes four slots a cycle forward until one has room; retry queue of 8 with a registered room flag.
     - Bench run ``workload`` seeds 1,024 streams at start slot 0; all enter the wheel and are visited. Result: bench check of the release 1.0 run on both revisions (commit a34c66c): pass.
   * - DR-9
     - A ring write to stream state while running could be lost or half applied.
     - medium
     - Stream state written only while idle; refused and counted otherwise.
     - Bench run ``ports``: a stream state write while running is refused, counted, and changes nothing. Result: bench check of the release 1.0 run on both revisions (commit a34c66c): pass.
   * - DR-10
     - Macro bands with 14 um between every macro did not fit the outline width.
     - medium
     - Back-to-back abutment; 14 um only across pin channels; macros rearranged, not the outline.
     - Layout picture (``doc/figures/layout_f4.png``; F5's in ``layout.png``) and the floorplan check (``make check-floorplan``): macros R0 or MY, 14 um pin channels, abutted backs, keep-outs, pins, chains. Result: pass on F4's placement in the release 1.0 run (commit a34c66c), the placement of F3 too; the north band spans the core width of 205.6 um, with pin channels of 17.7 um.
   * - DR-11
     - Output flops moved in the ECO would break the 80 ps skew cap.
     - medium
     - Output stage fixed in the south-east corner; the ECO re-routes and re-buffers only the port nets.
     - The ECO revision's stages (``make eco-revision``, runs, ECO revision E1) hold every register, clock cell and clock net and re-buffer only the port nets; the sign-off's ``frozen`` check keeps the clock tree. Result on E1 (built at commit d82d8bb, and again in the release 1.0 run): 0 instances added, 75 moved (output drivers and ``hdr_ready``'s buffer, no register), 113 resized; ``make clock-check`` on E1, extracted: insertion 323.3 ps and skew 48.1 ps at SS, 215.1 ps and 45.6 ps at FF, against the base's 322.8/49.7 and 212.2/43.7 ps.
   * - DR-12
     - Counting clock-gate pins as skew sinks fails the 80 ps cap by design.
     - low
     - Insertion delay and skew measured over flop and SRAM clock pins; clock gates judged by gating checks.
     - Own clock script (``make clock-check``) over the clock pins of 20,365 flops and 35 SRAM clock pins, with extracted parasitics; it fails on its unbalanced test case. Result on F4 in the release 1.0 run (commit a34c66c; F3 has the same tree): insertion 322.8 ps and skew 49.7 ps at SS, 212.2 ps and 43.7 ps at FF (caps 350 and 80); on E1 323.3 and 47.8 ps, 215.0 and 45.4 ps.
   * - DR-13
     - The revision's port budgets may never bind in sign-off: the locked 470 ps header entries match first, so an ECO SDC left at 470 ps would pass.
     - medium
     - Find which entry binds; where the locked one does, an own check holds the revision's SDC to 612 ps out and 590 ps in, in ``func`` and ``shift``, as the timer reads them.
     - ``signoff run signoff/pipit_ssm_eco.toml --only lock,sdc`` on a copy whose revision budgets were left at 470 ps: ``sdc`` failed ``output_delay/shift`` (at least 0.612 ns asked) and passed ``output_delay/func``, so the locked entry binds in ``func`` and the revision's in ``shift``. Own check ``make eco-sdc-check`` (``scripts/eco_sdc_check.py``): reads each mode's SDC in the timer on the routed revision and requires 612 ps on every header output and 590 ps on ``hdr_ready``, from the mean clock arrival, in both modes; it fails in the self-test on the base's SDC (470 ps), on an SDC left at 470 ps in ``shift`` alone, and on one without a reference pin. Result on E1 in the release 1.0 run: pass, 577 outputs at 612.0 ps and ``hdr_ready`` at 590.0 ps from the mean, both modes.
   * - DR-14
     - ``hdr_ready`` at 590 ps rested on a trial with ideal clocks; derates, endpoints early of the mean and a clock-gate enable could eat its +74 ps with the tree frozen.
     - medium
     - Repeat the pin move on the routed base with propagated clocks, OCV and gating checks before the revision; if short, move the pin nearer the loads and buffer or clone the fanout.
     - The revision's first stage times the routed base with the revision's constraints (propagated clocks, 5% and 10% derates, extracted wires) before and after the move (runs, ECO revision E1). ``hdr_ready``'s worst path ends on a clock-gate enable (a gating check): +125.0 ps at SS before the move, +124.0 ps on the routed revision. Its pin is already the segment's nearest to the south-east corner; its input buffer was moved to the pin, and nothing was cloned.
   * - DR-15
     - Nothing would catch a scan chain broken by the ECO, which rebuilds the nets from output registers to the next scan inputs; ``equiv``, ``rtl`` and the bench hold ``scan_en`` at 0.
     - medium
     - Scan flush through all 16 chains of the revision's routed netlist, with chain lengths and order equal to the base's.
     - ``make scan-flush`` with the base's layout given (``scripts/scan_flush.py --base-layout``): traces each chain from ``scan_in`` to ``scan_out`` through buffers and inverters in both netlists, compares them flop by flop and in polarity with the chain list, and flushes the revision's netlist. It fails in the self-test on a revision with three flops of a chain reordered (whose flush alone passes) and on one with an inverter added on a chain. Result on E1 in the release 1.0 run: pass, 16 chains of 404 to 1,357 flops equal to the base's.
   * - DR-16
     - No timing model for scan shift: a model written in ``func`` would have no ``scan_in`` arcs.
     - medium
     - A timing model for each mode at each corner, both revisions, named in the integration notes.
     - ``make handoff`` writes ``func`` and ``shift`` models at SS, TT and FF, each in a session of its own, for both revisions; ``make check-views`` reads each SS and FF model under a wrapper top and compares port slacks with the block's own timing. Result: the ``func`` models of this tool already carry the ``scan_in`` setup and hold arcs, and the ``shift`` models carry them with the shift clocks. Clocked port paths agree within 2.1 ps with the block timed without the CRPR credit on both revisions; with the credit, outputs differ by up to 20 ps (see below). Both from the release 1.0 run (commit a34c66c).
   * - DR-17
     - Own scripts would copy checks that the sign-off command makes (clock cells, clock-net connectivity, counts of added and moved cells).
     - low
     - The command's ``frozen`` table and a goal on ``cells_added + cells_moved`` judge these; own scripts keep to insertion delay and skew, macro places, and pin edge and order.
     - ``signoff/pipit_ssm_eco.toml``: ``[frozen]`` from the base's routed DEF keeps ``ports``, ``logic``, ``clock_tree`` and ``outline``; goal ``eco_cells_added_or_moved`` at most 4,000, with ``cells_resized`` and ``cells_removed`` recorded beside it. Own checks on the revision: ``make clock-check``, ``make macro-check``, ``make pin-order``, ``make scan-flush``, ``make eco-sdc-check``. Result in the release 1.0 run (commit a34c66c): ``frozen`` 4 of 4 items with 0 changes, ``goals`` 4 of 4 with 75 cells added or moved; the own checks pass on E1.
   * - R2-1
     - A stream found in slot s with gap 518 is aimed at slot s + 6 of the next lap. Its calendar write and the scan's read of s + 6 are captured on one edge; the old entry's lap tag can match, so the old stream ID is visited and the new stream is lost.
     - high
     - The lap compare uses an occupancy snapshot taken on the read's edge, without the entry written on that edge; the write-behind-scan assertion covers writes for the current lap only.
     - Bench run ``review``: streams with gaps 514 to 522 written over stale entries whose lap tag matches. Result: bench check of the release 1.0 run on both revisions (commit a34c66c): pass.
   * - R2-2
     - A UDP checksum updated to 0x0000 was sent as "no checksum".
     - medium
     - For UDP with a nonzero template checksum, a result of 0x0000 is sent as 0xFFFF.
     - Bench run ``headers``: template UDP checksum 0x0001 with a covered word changed from 0x0000 to 0x0001 gives 0xFFFF; a template checksum of 0 stays 0; the same change under TCP gives 0x0000. Result: bench check of the release 1.0 run on both revisions (commit a34c66c): pass.
   * - R2-3
     - A clamped (late) insert moved the stream's schedule for good; meeting streams lost slots and ran below their rate although the line had idle time.
     - medium
     - Each stream stores its total displacement (clamp, spill and retry) in 5 bits, subtracted at the next gap add.
     - Bench run ``review``: four burst-1 gap-8 streams in one slot keep their configured rate; bench run ``crowded``: streams that spill and wait in the retry queue each stay within one visit of their rate. Result: bench check of the release 1.0 run on both revisions (commit a34c66c): pass.
   * - R2-4
     - Gaps near 32,767 wrap the 15-bit slot time, so a spill can land a stream 32,768 slots early, and the clamp cannot tell far from late.
     - medium
     - Integer gap capped at 32,000, checked when the configuration row is written; a wrapped distance above 32,001 counts as late.
     - Bench run ``long_run``: gap 32,000 visited exactly twice in 32,300 slots; gaps 32,001, 32,767 and 0 refused as ring errors. Result: bench check of the release 1.0 run on both revisions (commit a34c66c): pass.
   * - R2-5
     - A short reset pulse reset the core alone, and old ring words were executed after it.
     - high
     - Minimum pulse stated; the core leaves reset only after it has seen the ring's registers cleared, and the ring's registers clear on the core's synchronised hold before the core's cleared FIFO pointers reach them.
     - Bench run ``reset_short``: a 5 ns pulse starting 1 ns after a rising ring edge, which the run checks that no rising ring edge meets, so only the core samples it, with only SCRATCH written before it and only list rows after, so SCRATCH must read 0 after the reset; a 10 ns pulse and a pulse with ``clk`` stopped, each in mid-traffic; the exit times. Directed run ``reset_core_only``: 2 ns pulses 50 ps after a rising ring edge and pulses of 1.5 to 7.5 ns between ring edges, every read slot checked. Result: on release 1.2's RTL (commit 8828e31) both fail (SCRATCH reads 5c000012; the counters' read comes back with status 0); on release 1.3's: pass (runs, Release 1.3).
   * - R2-6
     - A stop during draining did not cancel a held start, so the port transmitted after its last stop.
     - medium
     - A stop cancels a held start in every state.
     - Bench run ``ports``: stop, start, stop within one drain leaves the port idle. Result: bench check of the release 1.0 run on both revisions (commit a34c66c): pass.

Release 1.1
-----------

The first five rows come from the review of the plan of release 1.1. The R3
rows come from one reading of the fix's plan (the plan's Scheduler and Release
1.1 sections) against the requirements, which worked cases cycle by cycle and
stopped at seven findings; it ran nothing. The line-rate run is described in
runs, Line rate.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, and result
   * - DR-18
     - A scan that reads on while visits wait can place short-gap streams late: stream A of burst 4 and gap 8 behind two due visits of slot s is aimed at s + 8 while the scan holds s + 6, and goes to s + 9. If the scan's lead over the waiting visit exceeds what the displacement absorbs, the schedule slips.
     - high
     - The scan reads only while it is fewer than 27 slots past the due-queue head's found slot (31, less the 3-slot clamp, less one); it does not read while pops are held and a visit waits (R3-3); a recovery hold takes back lateness that the displacement carries (R3-1).
     - Bench run ``line_rate``, full-line phase: stream 0 (burst 4, gap 8) beside 1,023 slow streams, every stream within one visit of its rate over 20,480 cycles at load 1.00, and again after two holds of the header bus; late inserts printed. Bench run ``review``: four burst-1 gap-8 streams in one slot keep their rate. Result at commit 111825b (``make mutants-rate``, bench check): both pass, 0 streams off their rate, 0 late inserts in either load-1.00 window. The credit and lead rules without the recovery hold failed ``review`` (411 visits against 413; runs, Line rate, probes).
   * - DR-19
     - Credits taken from the occupancy can miss a calendar write in flight to the slot about to be read; the entry comes back due into a full queue and the stream leaves the wheel.
     - high
     - Only the read whose address is registered is charged by occupancy: its snapshot, less the entry that a write captured on that read's own edge sets. Every pick or write still in the reinsertion registers reaches the calendar after that edge, so it cannot be due to that read; a new read is charged four. (A registered form, four flops, was built and dropped: see Found while building.)
     - RTL assertion ``assert_due_queue_no_overflow`` (DR-2) in every run, and the full-line phase, whose slow streams are written into slots read the next cycles. Result at commit 111825b (``make mutants-rate``): all twelve runs pass with the assertion in; the mutant check's draw on the new credit logic is caught.
   * - DR-20
     - Comparing a full resynthesis with F4 does not give a bounded patch: F4 holds repair, sizing and hold buffers, and a resynthesis renames its gates.
     - high
     - Find the change at register key points between the 1.0 and 1.1 synthesised netlists by proof; rebuild only the cones whose logic differs; every other cell keeps its place, and only cells on paths through the change are resized.
     - ``make rate-layout`` (``scripts/feco_cones.py``, ``flow/pipit_ssm/rate_eco.tcl``), commit 33976b4 (runs, Release 1.1 layouts): of 47,922 key points, 34,883 equal by structure, 12,937 proved by ABC, 64 changed (54 by simulation, 10 by a counter-example), all of them the read decision and what follows from it; no register added or removed. 38 CRC key points that the sign-off's prover cannot match between F4 and the 1.1 synthesis were rebuilt in the 1.1 structure. 1,091 cells planned (208 for the change, 883 for the CRC); F4R: 1,187 added, 751 removed, 2,239 resized, 385 moved (added + moved 1,572); setup +7.7 ps at SS, hold +9.6 ps at FF; the stage's key-point check of F4R against the 1.1 synthesis: 0 changed. Sign-off of F4R (``frozen``, ``equiv``, ``goals``): see runs, Release 1.1 (state at this release).
   * - DR-21
     - The fixed base cannot pass a chain check against F4 if the fix adds registers.
     - medium
     - Compare the fixed base's chains with F4's edited by the patch's list of added and removed scan flops; the fixed ECO revision against the fixed base.
     - The patch adds and removes no register (the stage stops on either), so the list of edits is empty and F4R's chains are F4's. ``make own-scan-flush-rate`` traces and flushes F4R's 16 chains against F4's chain list and compares them with F4's flop by flop; ``make own-scan-flush-eco-rate`` compares the fixed ECO revision's chains with F4R's. A registered form of the credits added four flops, and stitching them into the nearest chain broke the chain balance; that form was dropped (Found while building). Results: see runs, Release 1.1 (state at this release).
   * - DR-22
     - "After the scan settles" gives the line-rate window no fixed start; at 1.01 the lag grows until ticks are lost, and a late window may not fit the bench's 40 s.
     - medium
     - Each window opens at a stated slot or cycle: load 1.00 when the ticks given reach slot 14,336 (after seeding, the warm-up and one whole 2,048-slot pattern, four passes of the wheel); load 1.01 2,048 cycles after the new gap is written. Run time recorded before the patch landed.
     - The line-rate run's log on both releases (runs, Line rate). Release 1.0 (``make line-rate-1.0`` at commit 111825b): figure 996, 20,400 decisions in 20,480 cycles at load 1.00, lag 4 to 80 slots; 1.5 s. Release 1.1 (``make mutants-rate`` at 111825b): figure 1,000, 20,480 in 20,480 at both loads; 181,031 cycles in 1.9 s, the twelve runs 6.3 s together.
   * - R3-1
     - The clamp keeps a gap-8 stream's lateness: a visit found in s and placed at s + 8 + w after waiting w cycles keeps displacement d + w, and it never falls while the scan reads every cycle; two gap-8 visits in one slot leave the second one slot late for good.
     - medium
     - Not taken as proposed (clamp one slot nearer): the clamp is the reinsertion unit's rule and the interface's late-insert rule, and 1.1 changes neither. The recovery hold takes the lateness back: while a visit displaced by 8 or more is issued and the visit FIFO runs short, the scan holds one cycle and that visit's displacement shrinks by one.
     - Bench run ``review`` (four burst-1 gap-8 streams in one slot, exact rate by slot) and the full-line phase. Result at commit 111825b: pass.
   * - R3-2
     - The credit rule charges a new read four and counts later-lap entries of the read in flight: a slot with two due visits followed by a slot holding four entries (of any lap) still stops the scan, and the estimate is about one such pair in seven.
     - medium
     - Not fixed: charging the new read by its own occupancy needs a second read port on the occupancy array or four more registers, beyond the wheel scan. Listed as an open item.
     - Not covered by the full-line phase, whose wheel holds at most three slow entries a slot. Measured by ``make line-rate-gathered`` (the line-rate run with the slow streams' places at random; a listed miss): at commit c155753, 899 decisions per 1,000 cycles on release 1.1 and on release 1.0, 16 and 17 overflows (runs, Line rate). ``scripts/line_rate_backlog.py`` counts such schedules' backlog at 21 to 79 cycles, over the displacement's 31 slots in 85% of draws: the remedy is architectural. Open item (README, Open items).
   * - R3-3
     - The lead bound covers one late visit: at load 1.00 a header-bus hold lets the scan read 27 slots past a waiting gap-8 stream, whose displacement then holds 24 to 27; a second hold takes it past 31.
     - high
     - The scan does not read while the reinsertion holds the due queue's pops (visit FIFO without room, or a retry waiting) and a visit waits; the line then has the FIFO's visits of work.
     - Full-line phase, window after two 60-cycle holds of the header bus at load 1.00: every stream within one visit. Result at commit 111825b: 0 streams off their rate, 0 late inserts; without the rule (probe) the window also passed, with 2,590 late inserts.
   * - R3-4
     - The recovery hold fires on any displacement of 4 or more, which a retry (4) and a spill (3) reach without lateness, and spends a read for nothing.
     - low
     - Threshold at 8; the hold acts once per issued visit (the E2 register is set one cycle a visit).
     - Mutant check on the copy: the hold's condition is drawn and caught by ``review``. Result at commit 111825b: see runs, Line rate; holds are not counted at the ports, and the lag read from ``TIME`` over each window (0 to 0 at load 1.00) bounds them.
   * - R3-5
     - A retry is not clamped again at its pick, and 1.1 lets the scan read on while it waits, so a retry could be written on the edge its slot is read.
     - high
     - Retries are clamped by the same rule at their pick (reinsertion unit, unchanged since release 1.0); the scan no longer reads while a retry holds pops and a visit waits (R3-3).
     - Bench run ``crowded`` (streams through the retry queue) and assertion ``assert_no_write_behind_scan``. Result at commit 111825b: pass.
   * - R3-6
     - The plan's terms are loose: whether the issued visit counts in the queue, which cycle "issued" is, what "the visit FIFO will hold" counts, which ``scan`` the rules use, and how a set and a clear of one occupancy word in one edge combine.
     - low
     - Plan restated (Release 1.1, Wheel scan): the queue count excludes the issued visit; "issued" is the E2 register's one cycle; the FIFO count is after the edge, in visits; the rules use the scan register; the occupancy word takes clear and set in one edge (release 1.0, unchanged).
     - The DR-2 assertion in every run; bench runs ``review`` and ``crowded`` (gaps 514 to 522 written beside clears). Result at commit 111825b: pass.
   * - R3-7
     - Widths and wrap unstated: a 9-bit lag, the 15-bit slot time's compare range against the gap limit.
     - low
     - Unchanged from release 1.0 and stated in the interface description: the lag is a counter of 0 to 257, gaps are at most 32,000, and a wrapped distance above 32,001 counts as before.
     - Bench runs ``long_run`` (gap 32,000, refused gaps) and ``line_rate`` (lag at its limit in the catch-up). Result at commit 111825b: pass.

Release 2.0
-----------

Rows DR-23 to DR-26 come from the review of the architecture's direction for
release 2.0 (line rate with due visits gathered in slots). The R4 rows come
from one reading of the 2.0 plan (the plan's Release 2.0 section, as first
written) against the requirements, which worked cases cycle by cycle and ran
nothing; the plan was then rewritten with them. Release 2.0 stopped before the
RTL (plan, Release 2.0), so the fixes below are the plan's, tested on the
cycle-exact variants of ``make line-rate-variants`` and ``make line-rate-gap16``
at commit 78ef8db and on release 1.1 by ``make line-rate-1.1`` (runs, Line rate: Release 2.0's
line-rate run, and Release 2.0: the structures tried). No row is closed by a
release.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, and result
   * - DR-23
     - Two slots a read outrun the 8-cycle loop: a burst-8 gap-8 stream with a clamp widened to ``scan + 6`` goes to s + 10, 8 frames in 10 cycles; a lagging scan reading pairs moves a gap-8 stream's displacement up 6 a visit until it saturates.
     - high
     - Plan: no second slot while a visit lies between its due test and its calendar write (compare stage, due or retry queue, E2 to E6) or the read in flight may hold a due entry; the clamp stays ``scan + 3``.
     - Line-rate run's DR-23 phase (200-cycle hold, then load 0.98 with a gap-8 stream at half the line; fails at displacement 31): passes on release 1.1 (no lag regained; displacement at least 0). The failing case itself: variant ``pairs-clamp6``, 727 decisions in the burst-8 gap-8 phase's 1,000 cycles, the DR-23 phase's check fires (stream 0's displacement reached 31), figure 833. Variant ``pairs-dr23`` keeps the rule: 904, 547 pairs in the run. The oracle variants, which hold DR-23 for stream 0 alone, also fire the displacement check in that phase. Open with release 2.0.
   * - DR-24
     - The model named to decide and size the change has no cycles, so it cannot show that an 8-entry queue taking a pair only after the last is compared runs at 1.1's rate.
     - high
     - The decision and sizing come from cycle-exact variants of release 1.1's scheduler under the line-rate run, calibrated first.
     - ``make line-rate-variants`` at 78ef8db: the calibration variant reproduces release 1.1 window for window (904; 18,529 and 18,615 decisions at load 1.00 on the gathered and worst places); 20 more variants on the seed and worst draws, and seven with the half-line stream at gap 16 (``make line-rate-gap16``; runs, Line rate). Done; the decision is a stop.
   * - DR-25
     - At slot 511 a pair's second slot belongs to the next lap; compared with the scan's lap, stream 0's entry in slot 0 is missed for up to 64 laps.
     - high
     - Plan: each slot of a pair is compared with its own lap; the second slot of a pair at 511 with lap + 1 (mod 64), across the slot-time wrap.
     - Line-rate run's DR-25 phase (seven lap ends, two through the wrap, the scan going on from 457 and 458 so that a pair would start at 511 and at 510; headers in slot order against the model): passes on release 1.1 and on every variant that keeps slot order; the two variants with a visit FIFO of 32 reach the wraps from one parity only, so the phase's parity check fails there; a scratch scan comparing slot 0 with the old lap failed it (three streams one visit short at the wrap). The variants compare each slot with its own lap. Open with release 2.0.
   * - DR-26
     - The outline is fixed and leaves about 300 um2 of synthesised area over release 1.0; the change had no budget.
     - high
     - A trial synthesis of each structure before layout; stop before layout if none fits.
     - ``make line-rate-variant-areas`` at 78ef8db: the paired read's datapath about +556 um2 over release 1.1 in the probe's form; visit FIFO of 32 +532 um2; 64-entry queue with 8-bit displacement +2,557 um2 over the 16-entry queue; the nearest structure to the line (991) +1,440 um2 over release 1.0. Stopped before the RTL and layout.
   * - R4-1
     - The loop is seven cycles of reads, not eight: the write is captured at E7 and a read whose address register holds the slot at E7 sees it, so a gap-8 stream has one spare cycle after its gap add that the clamp does not use.
     - high
     - Plan restated; a pair after every visit's gap add that keeps each placement's search start ahead of the scan (4 slots at the gap add, 3 a cycle later) keeps DR-1.
     - Variant ``pairs-gap-add``: 903, 2,059 pairs, no DR-1 assertion fired. The spare cycle does not change the result.
   * - R4-2
     - The stop argument bounded the wrong quantity: holding the line needs one slot a cycle with each stall repaid by a pair, not more than one a cycle; an exact per-visit rule was not tried.
     - high
     - Plan: a pair moves the scan one slot past its own first slot's visits at once, so an exact rule allows a pair only where the first slot holds no entry in any lap; and where the lag is already zero no rule of pairs adds a decision.
     - ``scripts/line_rate_backlog.py``: 4.1 to 10.5% of the wheel's slots hold no entry in any lap over 2,000 gathered draws. Variant ``pairs-oracle-q16-no-recovery`` (DR-23 held exactly for the gap-8 stream): lag 1 as the gathered 1.00 window opens and closes, no tick lost, 19,640 decisions of 20,480, stream 0 at 2,350 visits of 2,560: the loss is the gap-8 stream's wait, not the lag. With that stream at gap 16, ``pairs-oracle-q16`` makes 20,479 of 20,480 on both draws.
   * - R4-3
     - Assumptions unstated: the minimum gap, no forwarding of the write to the compare stage, the entry order within a slot, one tick a cycle.
     - medium
     - Stated in the plan (gaps 1 to 32,000, no forwarding, slot and entry order, one tick a cycle at the line). Forwarding the write to the compare stage would shorten the loop after the gap add; the pairs it would admit are those after every visit's gap add, which ``pairs-gap-add`` already takes while the writes stay ahead, and those gain nothing, since visits before their gap add and reads in flight that may hold due entries hold the pairs back.
     - Plan, Release 2.0. Not run as a variant: forwarding (reasoned from ``pairs-gap-add``, 903 with 2,059 pairs).
   * - R4-4
     - Credits block pairs whatever the gap-8 stream does: a pair is charged eight, so it needs an empty queue and an empty read in flight.
     - medium
     - The variants charge each slot of the new read four and the read in flight by occupancy, with 8- to 64-entry queues.
     - Variants ``pairs-dr1-q16`` and ``pairs-dr1-q64-wide`` take about 8,400 pairs: credits do not stop pairs there, and the line is still short (949, 951). ``make line-rate-gap16`` runs the half-line stream at gap 16: ``pairs-dr23`` 962, ``pairs-dr1-q16`` 999 (20,479 of 20,480 on both draws, 1,000 elsewhere). Without the gap-8 stream's short loop, credits and the simplest rule still hold the direction back; a finer rule comes within one decision.
   * - R4-5
     - DR-23's condition omitted the retry queue: a visit waiting there for a full stretch of slots could be passed by pairs and written behind the scan.
     - medium
     - Plan: the retry queue is in the condition.
     - Variants ``pairs-gap-add`` and its combinations hold pairs while a retry waits; no DR-1 assertion fired in any variant.
   * - R4-6
     - A pair at slot 511 at slot time 32,767 needs the lag, clamp, lead and DR-1 compares modulo 2^15.
     - low
     - Each slot of a pair has its own slot time; compares as in release 1.1.
     - Line-rate run's DR-25 phase (two wraps, both parities): passes on the variants that keep slot order.
   * - R4-7
     - With pairs the lead bound of 27 can reach 32 before a gap add if DR-23 is relaxed.
     - low
     - Plan: under DR-23 no pair is taken while a visit waits, so the bound is met as in release 1.1.
     - Variants that relax DR-23 (``pairs-dr1-*``) place the gap-8 stream late and off its rate (2,300 visits of 2,560 in ``pairs-dr1-q16``): the relaxation is rejected on rates before the bound matters.
   * - R4-8
     - A header-bus hold longer than the visit FIFO leaves a lag that a one-slot scan never regains; a second hold can take it past 256.
     - medium
     - The line-rate run's DR-23 phase measures it; a scan that regains lag needs pairs.
     - Release 1.1: lag 183 after the 200-cycle hold, not regained after 16,678 cycles at load 0.98, no tick lost, rates held (a note in the run). No variant regains it with the gap-8 stream at half the line (``pairs-dr1-q16`` and ``pairs-oracle-q16`` end at 255 and 254); with that stream at gap 16 both regain it in about 10,500 cycles (``make line-rate-gap16``). Open with release 2.0.
   * - R4-9
     - The area claim had no figure; the second occupancy port is overstated (a pair takes one even and one odd slot); the plan said both that the backlog exceeds the displacement and that a wider displacement is never used.
     - medium
     - Plan gives the trial synthesis figures and the split 256-way selection; the displacement statement now rests on the runs.
     - ``make line-rate-variant-areas`` at 78ef8db (DR-26). The 64-entry queue with 8-bit displacement gives the 16-entry queue's figures (921).
   * - R4-10
     - A structure not considered: step over slots with no entry (no calendar read, no credit), and a step of two where the next slot is empty and every visit in flight has a stall to spare.
     - medium
     - Not built: a slot with no entry in any lap is 4.1 to 10.5% of the wheel's slots in gathered draws, and where the lag is zero (R4-2) stepping faster adds no decision.
     - ``scripts/line_rate_backlog.py`` (empty slots); variant ``queue-16-no-recovery`` (lag zero, line short). Not run as a variant.

Release 1.2
-----------

Rows DR-27 to DR-29 come from the review of release 1.2's plan (the 950 MHz
grade of release 1.1's function; architecture, section 12). Trial figures are
from runs, Release 1.2 trials; sign-off figures of F5 and E5 from runs,
Release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, and result
   * - DR-27
     - The reinsertion loop has no spare cycle to pay for a split of the E4 to E5 stage: split, the write lands at E8 and the clamp must move to ``scan`` + 8, and a gap-7 stream at one tick a cycle, placed exactly on release 1.1, would become late on every visit.
     - high
     - No split: the E4 to E5 stage closes in one cycle as built.
     - Trial 0 (merged RTL at 1.0526 ns): the stage +34.7 ps placed, +88.4 ps routed (``make watched-paths``); in F5 +34.7 ps placed and +85.5 ps routed, and F5's sign-off at 950 MHz passes with +50.5 ps worst setup on another path, the reinsertion's write data (runs, Release 1.2). The locked bench with DR-1's assertion passes its twelve runs on main. ``make probe-gap7`` (two runs added to a copy of the bench): a gap-8 stream at one tick a cycle is placed exactly (0 late inserts, 0 lost ticks, 2,000 visits of 1,999 due, at burst 1 and 8); a gap-7 stream is late on every visit on release 1.1's function itself (1,902 late inserts, 1,641 ticks lost, 874 visits per 1,000 due): the case's premise does not hold, since an insert is seen from the eighth cycle after its slot's read (interface, Reinsertion). The gap-7 run stays as a listed miss of release 1.1's function, which the grade keeps exactly (README, Open items). ``make probe-gap7-split`` (E4S stage, write at E8, clamp at ``scan`` + 4): gap 8 falls to 889 per 1,000 and the locked bench's ``line_rate`` run fails (``make probe-gap7-split-locked``); with the clamp left at ``scan`` + 3 the split passes every run.
   * - DR-28
     - The read decision's credit has two branches, both about 100 ps short at 1.0526 ns from release 1.1's figures: the calendar macro's lap compare through the push count into ``room``, and the occupancy selection from ``address_slot``.
     - high
     - The levers in the architecture's order first, the RTL only where a path cannot close physically. Trial 0 closed both branches with the flow's Vt swap and sizing, so release 1.1's read decision stays. The review's restructure (room chosen last by the push count among bounds from registers; the occupancy registered from the scan) was built as a trial and shown cycle-exact, and not taken.
     - Trial 0's worst paths through ``read_go`` into ``lag`` at SS: calendar branch +31.7 ps and occupancy branch +43.9 ps placed, +84.5 ps and +96.7 ps routed; in F5 the calendar branch +78.5 ps and the occupancy branch +72.9 ps routed (``make watched-paths``), and F5's sign-off at 950 MHz passes with +50.5 ps worst setup elsewhere (runs, Release 1.2). The locked bench's line-rate run: 1,000 on main. The restructure: ``make dr28-lockstep``, release 1.1's wheel scan in lockstep through all twelve runs, 16 of 16 items (seen failing with one bound off by one); ``make dr28-lockstep-unit``, four seeds of 300,000 cycles; ``make dr28-synth``, 76,758 cells against 79,316.
   * - DR-29
     - The ECO revision's ready budget has no margin at 950 MHz, and the ECO may not move or resize the output stage's clock gate: a tree that clocks that gate a few picoseconds early fails 590 ps.
     - high
     - F5 is routed only after a trial of the pin move on its clock tree leaves ``hdr_ready`` at least 20 ps at 590 ps (``make pin-trial``: header pins south, port-net repair, propagated clocks, OCV and gating checks at 1.0526 ns, placement wires); the stage fails otherwise and the route waits on it.
     - F5's pin trial: +30.2 ps at ``clockgate$_797/ENA`` (pass; with a 40 ps margin the stage fails, as it should). E5's flow timing: +43.2 ps on ``hdr_ready``, +53.3 ps on the header outputs at 612 ps. E5's sign-off at 950 MHz: ``hdr_ready`` +55.2 ps at 590 ps, the header outputs +84.7 ps at 612 ps, SIGNOFF PASS (runs, Release 1.2).

Found while building
--------------------

The model check of the hand-off views (``make check-views``) showed one fault
of method that no row above names. The port budgets count from the mean clock
arrival through a reference register (``at_mean_arrival``), and the timer
removes the pessimism of the clock path that an output's launching register
shares with that register (CRPR). A timing model has no such shared path, so
it cannot take the credit: through the models, the header, ring and scan
outputs read up to 20 ps less slack than in the block's own timing, and inputs
agree within 2 ps. At the chip the capturing register is outside the block,
so the credit does not exist there, and the model's figure is the safer one.
The check therefore holds the models to the block timed without that credit
(within 5 ps; 2.1 ps at most on both revisions) and prints the difference with
it; the 5 ps target against the block's own timing is not met for outputs and
stays an open item (README, Open items).

Building release 1.1 showed four more faults that no row above names:

* The credit rule reads the read in flight's occupancy through the 512-way
  selection in the same cycle as the read decision. The stage's first form,
  which repaired by buffering only and kept every base cell's size, left it
  397 ps short at SS. A registered form (the occupancy taken at the scan's
  slot a cycle earlier, four flops) needs a second 512-way selection, about
  1,400 cells; with the CRC rebuild below the plan alone came to 2,545 to
  2,815 cells, over the cap. The patch keeps the combinational form, and the
  stage closes it by resizing cells on the paths through the change (runs,
  Release 1.1 layouts). Closed at F4R's +7.7 ps at SS.
* Adding registers by the functional ECO conflicts with the plan's own scan
  target: with the registered form, each added flop went into the nearest
  chain, so one ``clk`` chain was four flops longer than the others and the
  floorplan check's balance of at most one failed. Gone with that form; the
  stage now stops on an added register.
* The sign-off's ``equiv`` compares the layout with the 1.1 synthesis, which
  groups the unchanged CRC's XOR trees otherwise than F4: 31 CRC registers
  stayed undecided on the first fixed base. The stage now compares key points
  in each netlist's own structure at the sign-off prover's effort and rebuilds
  the 38 that it leaves open, or proves only at that effort, in the 1.1
  structure. Result: see runs, Release 1.1 (state at this release).
* The sign-off's extraction found the 16 nets that the registered form's
  added flops joined only partly extracted: the flops had taken unescaped
  names while the base's are escaped. Fixed at 5a65c96, then gone with that
  form.
