Release 1.4: ring words no longer lost behind a read that is over, F7 and E7
===========================================================================

Release 1.4 mends one function fault of release 1.3's RTL against the
interface description, in every place where it occurred, and adds nothing
else. Both revisions are laid out anew from the new RTL in release 1.3's
outline, floorplan and pins: the base F7 (header pins east) and the ECO
revision E7 (release 1.0's pin ECO stages on F7's routed database, header
pins south), each taken through the sign-off at 850 MHz and at the 950 MHz
grade.
All four configurations end in SIGNOFF PASS in one release run of commit
7f3b3b8 (Release run, below).

``rtl/`` is frozen for release 1.4 at commit 134defa.

The fault
---------

The configuration master stopped taking ring words while it waited for the
words of a read that was over, so at the rated ``clk`` the 8-word
ring-to-core FIFO overflowed and complete writes were lost (interface,
Register ring, Words: a template, descriptor or list write is written while
the bus is held, ring words go on being taken, and each ended packet counts
one ring error).

* A template read that came back not ready while ``hdr_ready`` held the bus:
  the header fetch returned the row as missed once the next read's header had
  reached the FIFO; the master ended the read and owed its remaining words,
  popped the next read and waited for every owed word to be pushed, which the
  node dropped at one a ``ring_clk`` cycle, the rate at which ring words
  arrive. Of a 64-word list write behind them only two rows were written, and
  one ring error was counted.
* Ended reads in a row: the master pushed all 8 words of each ended 8-word
  read before it took the next ring word, which held it for 8 ring cycles
  while a header arrived every cycle; ten in a row lost the write behind
  them.

Release 1.3's interface text made the second case a rule ("ten ended 8-word
reads in a row lose a word") and gave the write latency behind such reads as
the longest seen (118 ns). Neither stands in release 1.4.

Mend (``ssm_ring_node``, ``ssm_cfg_master``, ``pipit_ssm``): the node steps a
4-bit read tag at each taken read header and at each header that ends a taken
read, and passes the new tag to the core in the taken header's hop count
field, which is 0 in every taken header (the ring-to-core FIFO stays 35 bits).
The master keeps the tag of the read it answers and sends each word with it
(core-to-ring FIFO 36 bits). It ends a read as soon as a later ring word has
reached it, since the node pushes a later word only after the read's status
word or as the header that ends it; a row given up by the header fetch ends
the read the same way. The node drops a word whose tag is not its own as it
arrives, and counts only the current read's missed slots. The master's
owed-word count and the node's owed-by-cut count are gone: at most 9 words of
a read that is over are still dropped (the core-to-ring FIFO's 8 and the
master's output register), the last about 12 ring cycles after the tag
steps, and the master waits only for one memory access at a time. The tag
steps at most once a ring cycle, so its 16 values keep a stale word from
matching a later read's tag, unless ``clk`` stops while 16 read headers pass
(README, Open items).

A first version of the mend (commit 5584758) passed the tag in a 5-bit field
of its own, which widened the ring-to-core FIFO to 40 bits and the
core-to-ring FIFO to 37. It was laid out and its record renewed, but its
release run (commit a97888e) failed the own floorplan check and was stopped:
12,230.1 um2 of synthesised cells (release 1.3: 30,579.9 um2 by synthesis'
own count, this one 30,667.7) give a starting utilisation of 52.58% in the
fixed outline, over the 52% target's 1% (at most 12,201.6 um2; architecture,
Area)::

   FAIL outline: core 59058 um2 against (12230 + 18820) / 0.52 = 59712 um2

The tag in the hop count field, 4 bits wide, recovers the room with no change
of function: 30,546.7 um2 by synthesis' count, 12,109.1 um2 and 52.37% in the
floorplan (commit 134defa)::

   PASS outline: core 59058 um2 against (12109 + 18820) / 0.52 = 59479 um2

Directed runs
-------------

Two runs join the directed bench (``tests/directed``). ``make directed`` runs
all seven on ``rtl/``, where each must pass; ``make directed-1.3`` runs the
two new ones on release 1.3's RTL (commit 9c7e806), where each must fail;
``make directed-1.2`` runs release 1.2's five on its RTL as before. All three
are CI steps and own checks of ``make signoff``.

* ``not_ready_write``: the fault's first input. The port runs; a burst-8
  stream with gap 40 and start slot 3 is visited while ``hdr_ready`` is held
  at 0, so its eight headers wait. Then, back to back with no idle ring
  cycle: a 64-word template read with 8 wait words, a one-word SCRATCH read,
  a 64-word write of list rows 16 to 31 and a one-word SCRATCH write. Both
  reads may come back not ready (a ready one must carry the right words);
  while the bus still holds, SCRATCH must read back ready with the written
  word; 2 us after ``hdr_ready`` returns, the 16 rows must read back as
  written, no ring error may be counted, and the eight headers must leave
  intact. Again with a 32-word template read (rows 32 to 47). Release 1.3:
  ``not_ready_write, 64-word template read, list rows written behind the
  reads: word 8 reads 00000000, expected 7eff1202``. Release 1.4: both
  template reads came back not ready, both SCRATCH reads ready.
* ``ended_reads``: the fault's second input. The port idle; n read headers
  (8 words, 8 wait words, nothing after them), each ending the one before,
  then a one-word SCRATCH write that ends the last. SCRATCH must hold the
  word 3 us later and n ring errors must be counted; n is 10, then 2, 9, 10,
  16, 40 and 64 (64-word reads), and in every case after the first a SCRATCH
  read 16 ring cycles after the write's header must come back ready (the
  interface's ready rule). Release 1.3: ``ended_reads, 10 reads of 8 words,
  SCRATCH 3 us after the write: read 00000000 at 0003, expected e4de0010``.

``cut_pair`` read SCRATCH after waiting for the ended reads' words to drain
(8 ring cycles a read); it now reads 16 ring cycles after the header that
ended the last read, as the interface allows.

Benches
-------

At commit 134defa: the locked bench, 16 of 16 items (``make bench``); the
directed runs, 7 of 7 on ``rtl/``, 2 of 2 failing on release 1.3's RTL and 5 of
5 failing on release 1.2's. ``make mutants`` (coverage and mutants, the
directed bench as an extra bench): lines 99.9%, branches 99.4% (99.4% and
98.7% by the locked bench alone, which binds at a release); mutants 27 of 30
and 15 of 20 (26 of 30 and 15 of 20 by the locked bench alone, against bars
of 26 and 14). The survivors of both benches, by reasoning:

* Five that show only after more events of one counter than any run gives:
  four in the event counters' segments and carry flags (after 2^8 events of
  the spill-2 counter, or 2^16 of the spill-1, overflow or lost-tick
  counter),
  and one in the capture of a counter's high half (``read_step`` stuck at 0
  in ``holding``), which is 0 until a counter passes 2^32.
* ``memory_rvalid & (state == STATE_READ_MEMORY)`` stuck at 1 in the enable
  of the master's row copy, as in release 1.3: the copy is read only while
  ``row_valid`` is set, which only a returned row sets.
* ``memory_rvalid & memory_rmiss`` stuck at 0 in ``read_give_up``: a row is
  given up only after ``hmem_late``, which only a waiting later ring word
  raises, and that word stays; the missed row then returns the master to
  ``STATE_READ``, where the later word ends the read one cycle later. No
  output differs.
* The reset value of bit 0 of the core-to-ring FIFO's write pointer, as the
  ring side synchronises it, inverted: the ring side sees a word that is not
  there for one ring cycle after reset. Since the mend the node drops such a
  word as stale, so its read pointer runs ahead until both pointers agree
  again 16 words on; a read right after reset whose tag matched a stale
  array word could take it. No run gives a read in that window.

The two new runs do not kill any of these; the locked bench cannot be
changed. The first tagged RTL (5584758) gave the same counts and survivors.

Ring write latency
------------------

``make probe-write-latency`` at commit 134defa (every run of the locked and
directed benches on a copy of the RTL with display lines): 19,623 writes
paired from the last word at the node to the register or macro write in the
core; median 14.5 ns, 99th percentile 16.0 ns, the longest 19.7 ns (a
template write in ``headers``). Behind ended reads: 13.7 ns at most in
``cut_pair`` (118.2 ns in release 1.3), 15.1 ns in ``ended_reads``; behind
the not-ready template reads of ``not_ready_write``: 19.5 ns. The pairing
script fails on a log with one act removed. The interface states 20 ns as
the bound.

Layouts
-------

``make layouts`` at commit 134defa (eight threads; synthesis and both
layouts in about 5 minutes). Synthesis: 78,134 cells by its own count,
20,824 registers (release 1.3: 78,736 and 20,790; the tags, less the owed
counts).

The first F7's pin trial failed::

   flow: pin trial: FAIL, hdr_ready 12.1 ps at clockgate$_819/ENA (at least 20.0 ps)

The path, from the trial's report: ``hdr_ready`` at 590 ps, its input buffer
(50.9 ps) and repeater (41.3 ps), then ``remap7862`` (OA21x2, 46.4 ps) and
``_107056_`` (AO21x1, 77.5 ps), which drove seven clock-gate enables
(10.3 fF) with a 129 ps slew; the clock gate's setup time at that slew was
93.1 ps. The base sizes this logic for its own 470 ps budget, and the trial
and the pin stage could edit only the port nets and ``hdr_ready``'s buffer and
repeaters. Both now may also size the logic between the repeaters and the
registers and clock gates that ``hdr_ready`` reaches, three cells deep, and
size the editable cells for a 30 ps setup margin (sizing only: no buffers,
no change of function; ``flow/lib/eco.tcl``). The trial then read::

   flow: south   outputs setup at SS     42.8 ps at hdr_valid
   flow: south   input   setup at SS     44.6 ps at clockgate$_819/ENA
   flow: pin trial: PASS, hdr_ready 44.6 ps at clockgate$_819/ENA (at least 20.0 ps)

F7: 100,186 instances (taps included, fill left out), 57.8% utilisation,
standard-cell area 15,099 um2; global route without overflow, detailed route
without violations; flow timing routed and repaired: setup +19.0 ps at SS,
hold +9.7 ps at FF, at 1.0526 ns.

E7: 0 cells added, 222 resized, 143 moved, 0 removed; flow timing setup
+19.0 ps, hold +9.7 ps; header outputs +55.0 ps at 612 ps, ``hdr_ready``
+30.4 ps at 590 ps.

The first layouts, of commit 5584758 (F7 and E7 of the first tagged RTL):
F7 58.5% utilisation, flow setup +31.9 ps and hold +8.8 ps at 1.0526 ns, pin
trial +77.9 ps; E7 0 added, 215 resized, 121 moved. Their record runs passed
every check run (F7 / E7 setup +166.6 / +166.3 ps at 850 MHz, +43.2 /
+42.9 ps at 950 MHz, hold +7.4 ps); they are not released.

Sign-off runs, recorded
-----------------------

Each configuration was run once on the layouts of commit 134defa with
``--record --only bench,size,placement,routing,power,slack,exceptions,constrained``,
and E7's two with ``frozen,goals`` added, two side by side at ``-j`` 5 or 6,
so ``runs/signoff.csv`` holds F7's and E7's figures, E7's ECO cell counts
among them. Every check run passed.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Wire (um)
   * - F7 at 850 MHz
     - +148.0
     - +8.2
     - 138.9
     - 847,183
   * - E7 at 850 MHz
     - +148.0
     - +8.5
     - 138.9
     - 885,537
   * - F7 at 950 MHz
     - +24.6
     - +8.2
     - 154.9
     - 847,183
   * - E7 at 950 MHz
     - +24.6
     - +8.5
     - 154.9
     - 885,537

E7's ``frozen`` against F7: 4 of 4 items; 143 cells added or moved, 222
resized, 0 removed. F7's worst setup path at SS is in the reinsertion unit
(``u_sched.u_ri.e5_list_length[3]`` to ``u_sched.u_ri.st_wdata[7]``), as the
flow's was; hold at FF is a scan path (``scan_in[2]`` to
``u_sched.u_ri.cfg_data[131]``'s scan input).

Release run
-----------

One ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
7f3b3b8 (record renewed from these layouts) with an empty ``build/``, nothing
else running on the host: synthesis and both layouts from the sources, then
three lanes; 126 minutes, "28 passed, 0 failed, 0 skipped in 125.9 min"::

   signoff-base      passed in 63.3 min: SIGNOFF PASS pipit_ssm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-950       passed in 64.4 min: SIGNOFF PASS pipit_ssm_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-eco       passed in 61.1 min: SIGNOFF PASS pipit_ssm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-950-eco   passed in 61.6 min: SIGNOFF PASS pipit_ssm_950_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of the recorded runs above came out again. Worst paths, from
the four reports:

* F7, setup at SS: ``u_sched.u_ri.e5_list_length[3]`` to
  ``u_sched.u_ri.st_wdata[7]``, +148.0 ps at 850 MHz and +24.6 ps at
  950 MHz; header outputs +374.0 and +250.6 ps (``hdr_data[496]``, 470 ps);
  ``hdr_ready`` +293.5 and +170.1 ps into ``clockgate$_819``'s enable.
* E7, setup at SS: +148.0 and +24.6 ps on the same path; header outputs
  +203.6 and +80.2 ps (``hdr_data[498]``, 612 ps); ``hdr_ready`` +175.3 and
  +51.9 ps into ``clockgate$_819``'s enable at 590 ps.
* Hold at FF: +8.2 ps (F7) and +8.5 ps (E7), ``scan_in[2]`` to the scan
  input of ``u_sched.u_ri.cfg_data[131]``.
* ``frozen``, E7 against F7: ports, logic, clock tree and outline 0 changes;
  143 cells added or moved, 222 resized, 0 removed (at most 4,000);
  ``record`` 22 of 22.
* Clocks: port-register spread 22.0 ps (F7) and 21.3 ps (E7) at SS, against
  58.8 ps at 850 MHz and 52.6 ps at 950 MHz; clock slew 42.4 and 44.0 ps.
* Static drop: VDD 1.44% and VSS 1.88% at 850 MHz, 1.61% and 2.10% at
  950 MHz, at ``u_cal2`` and ``u_cal3``; power 138.9 and 154.9 mW at TT
  (estimates).
* LVS 0 shorts and 0 of 96,714 nets open; DRC 258 rules; gate-level runs of
  all twelve bench runs pass on the synthesised and the final netlists.
* Coverage and mutants at the release, by the locked bench alone: lines
  99.4%, branches 98.7%; 26 of 30 and 15 of 20 (bars 26 and 14).

Own checks and views, 24 of 24 (the third lane; each step's last line; the
directed step's last line is its seventh run's)::

   own-directed           ended_reads: BENCH PASS
   own-directed-1.2       expect_all_fail: PASS, all 5 directed runs failed on the faulty RTL
   own-directed-1.3       expect_all_fail: PASS, all 2 directed runs failed on the faulty RTL
   own-xcheck             xcheck: PASS, 3 seeds
   own-scan-flush-base    scan flush: PASS, 16 chains of 404 to 1360 flops flushed, equal to the chain list
   own-clock-check-base   clock check: PASS, SS 315.2 ps insertion and 40.3 ps skew, FF 196.2 ps insertion and 25.8 ps skew (caps 350 and 80 ps)
   own-pin-order-base     pin order: PASS, 578 header pins: base 578 on the east edge from 4.128 to 143.840 um, 1.968 um inside the corner limits
   own-slvt-base          SLVT share: PASS: 2.8% of 91995 cells, at most 32%
   own-utilisation-base   utilisation: PASS: 57.8%
   own-instance-count-base instance count: PASS, 92018 instances (at most 100000), 23 SRAMs
   own-floorplan-base     floorplan check: PASS, outline, utilisation, macros, keep-outs, pins, layers, taps and scan chains
   own-scan-flush-eco     scan flush: PASS, 16 chains of 404 to 1360 flops flushed, equal to the chain list and the base's chains
   own-clock-check-eco    clock check: PASS, SS 315.2 ps insertion and 40.3 ps skew, FF 200.2 ps insertion and 29.8 ps skew (caps 350 and 80 ps)
   own-pin-order-eco      pin order: PASS (base east, eco south from 71.952 to 205.920 um, in one order, other pins unchanged)
   own-macros-eco         macro check: PASS, 23 macros (11 fakeram_256x128, 12 fakeregfile_128x64) with the base's name, master, status, location and orientation
   own-budgets-eco        eco sdc check: PASS, func and shift: 577 header outputs at 612.0 ps and hdr_ready at 590.0 ps -max, from the mean clock arrival of clk
   own-budgets-eco-950    eco sdc check: PASS, func and shift: 577 header outputs at 612.0 ps and hdr_ready at 590.0 ps -max, from the mean clock arrival of clk
   own-slvt-eco           SLVT share: PASS: 3.0% of 91995 cells, at most 32%
   own-utilisation-eco    utilisation: PASS: 57.8%
   own-instance-count-eco instance count: PASS, 92018 instances (at most 100000), 23 SRAMs
   handoff-base           pin order: PASS, 578 header pins: base 578 on the east edge from 4.128 to 143.840 um, 1.968 um inside the corner limits
   handoff-eco            pin order: PASS, 578 header pins: eco 578 on the south edge from 71.952 to 205.920 um, 1.818 um inside the corner limits
   check-views-base       model timing: PASS, 4 cases, 72 clocked port group comparisons at 5 ps against the block timed without the CRPR credit: 0 over, largest -1.21 ps (base/func/ff scan_in ring_clk setup)
   check-views-eco        model timing: PASS, 4 cases, 72 clocked port group comparisons at 5 ps against the block timed without the CRPR credit: 0 over, largest -1.74 ps (eco/func/ss hdr_out clk hold)

(``own-pin-order-eco``'s line is shortened here.) With the CRPR credit,
which no timing model can carry, the models read up to 19.9 ps (F7) and
23.9 ps (E7) less slack at ``scan_out`` than the block's own timing.

CI (``.ci/run``, an empty home) on a clean clone of db2c8dc, beside two
record runs: 12 of 12 in 22.8 minutes.
