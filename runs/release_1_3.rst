Release 1.3: five function faults mended, F6 and E6
====================================================

Release 1.3 mends five faults of release 1.2's RTL against the interface
description, each where it occurs, and adds nothing else. Both revisions are
laid out anew from the new RTL in release 1.2's outline, floorplan and pins:
the base F6 (header pins east) and the ECO revision E6 (release 1.0's pin ECO
stages on F6's routed database, header pins south). Each is taken through
the sign-off at 850 MHz and at the 950 MHz grade, as in release 1.2. All four
configurations end in SIGNOFF PASS in one release run of commit d41f2f1
(Release run, below); a first full run of c39f94f had failed E6 on
``record`` alone, whose two ECO cell counts were still release 1.2's.

``rtl/`` is frozen for release 1.3 at commit 9c7e806.

The five faults
---------------

Each fault has a directed run in the directed bench (``tests/directed``: the
locked testbench under another name with the five runs in place of its own,
written by ``tests/directed/directed_bench.py``). ``make directed`` runs them
on ``rtl/``, where each must pass; ``make directed-1.2`` runs them on release
1.2's RTL (commit 8828e31), where each must fail. Both are CI steps and own
checks of ``make signoff``. The sign-off command runs the directed bench as an
extra bench in its coverage and mutant checks, outside a release.

1. The port went idle while decided headers still waited in the header
   pipeline (interface, Port control: draining ends when every queue and
   pipeline stage is empty). Port control ended draining on the AND of the
   scan, issue, reinsertion and frame-expander idle flags; the header
   pipeline's nine stages, its output register and skid buffer were not in
   it, so with ``hdr_ready`` held a stop read idle at once, a held start
   seeded, and a user who waited for idle before a reset lost the headers.
   Mend: ``ssm_header`` registers an idle flag (no decision taken, no stage,
   output register or skid entry holding a header in the cycle before), and
   ``drain_done`` takes it. Run ``drain_headers``: the input of the fault
   (burst 8, gap 40, start slot 3, ``hdr_ready`` held, a stop), STATUS read
   before each header is let through; stops 0 to 24 cycles after the tick;
   32 headers with a held start. Release 1.2: ``eight headers: a header waits
   after 0 moved: STATUS state 0 held 0, expected state 3 held 0``.

2. A reset pulse that only the core sampled let the core execute old ring
   words (interface, Clocks and reset). The core left reset on the
   synchronised copy of the register ``ring_reset``, about 4.7 ns after it
   rose, while the ring's registers, the ring side of both FIFOs among them,
   cleared only at the next ``ring_clk`` edge; the core then read the rx
   FIFO's array behind the ring's old write pointer. At the start of the
   pulse, the core's cleared tx write pointer reached the ring's logic one
   edge before the ring was in reset. Mend (``ssm_reset``): the ring's
   registers clear on the ring's own hold and, at one edge, on its
   synchronised copy of the core's hold, with no register stage between;
   ``ring_reset`` is set at that edge and holds while the ring sees the core's
   hold, and the core leaves reset only after it has seen it. A trial that
   kept the ring in reset until it saw the core's hold fall brought the ring
   node out 48.3 to 49.9 ns after ``rst_n`` rose for pulses starting 4.6 to
   6.2 ns after a ring edge, over the 48 ns limit; the one-edge clear keeps
   it within. The FIFO pointer crossings are gated also by the ring's hold and
   its synchronised copy of the core's hold (``signoff/*.toml``). Run
   ``reset_core_only``: eleven pulses that meet no rising ring edge (2 ns,
   50 ps after the edge, 0 to 3 ring cycles after a counter read; 1.5, 3, 5
   and 7.5 ns; 1.5 and 3 ns starting 4.6 or 6.2 ns after the edge), with
   reads of every slot after each, entry and exit times checked. Measured:
   the core in reset within 5 ``clk`` cycles of ``rst_n`` falling, the ring
   node within 4 ``ring_clk`` cycles; exits 21.3 to 31.4 ns (core) and 24.4
   to 33.9 ns (ring node) after ``rst_n`` rises. Release 1.2: ``read of 22
   words at 0020 with 8 wait words has status 0``. The locked bench's
   amended ``reset_short`` fails on release 1.2 (``SCRATCH after the reset:
   read 5c000012 at 0003, expected 00000000``) and passes on release 1.3; its
   pending row is removed.

3. A write right after two cut packets was lost (interface, Words). The ring
   node kept one pending cut; a cut that met a pending one set a flag that
   marked the next word pushed as lost, here the write's data word, which the
   configuration master does not write. Mend (``ssm_ring_node``,
   ``ssm_cfg_master``): a taken header that ends a packet carries the cut in
   its done bit, 0 in every taken header, and a header that is not taken
   pushes a cut word of its own, so no cut waits; the lost flag means only
   words lost to a full FIFO. Run ``cut_pair``: 17 runs of cut headers
   (writes, reads, passing headers, up to 12 in a row), each followed at once
   by a SCRATCH write; SCRATCH and the ring-error count checked. Release 1.2:
   ``SCRATCH after WW and a write: read 00000000 at 0003, expected
   c0de0001``.

4. While ``hdr_ready`` held the bus, a header-memory access stopped the core
   taking ring words, and later writes were lost (interface, Words). The
   header fetch held a configuration-master access until the pipeline moved,
   while the master waited for its read data or write acknowledge and popped
   no ring word. Mend (``ssm_header_fetch``, ``ssm_cfg_master``): in a cycle
   in which the stages hold, an open access is finished: a write goes to the
   macro pins at once, and a read is returned as missed once a later ring
   word waits; the master ends the missed read, takes ring words on, and
   sends the read's owed words as filler that the node drops, ahead of any
   later read. Run ``held_bus_ring``: the fault's two cases (a template read,
   a 16-word template write, each followed by six SCRATCH writes), a
   descriptor-set and a list-row read and write, and a 16-word template read
   before a 64-word write, all while headers wait. Release 1.2: ``template
   read, SCRATCH while the bus holds: the read at 0003 came back not ready
   (status 0)``.

5. A retry more than 32,001 slots ahead was taken as late, so a long-gap
   stream was visited again about 32,000 slots early (interface, Rate). The
   reinsertion judged a retry window's start with a first search's wrapped
   distance rule (above 32,001 counts as behind); a retry starts four slots
   past a full window, up to 32,252 slots ahead. Mend (``ssm_reinsert``): a
   retry's start is late only when it lies less than 3 slots after the scan
   or in the 512 slot times before it (the top six bits of the distance all
   ones), in the E4 to E5 stage, no deeper than the compare it replaces. Run
   ``retry_far``: the fault's input (gap 32,000 at slot 10, 16 gap-20,000
   streams filling slots 266 to 269), and a retry that the scan does pass,
   which must still be clamped. Release 1.2: ``stream 40 (gap 32000) was
   visited again at slot 14, 4 slots after its visit at slot 10; its rate
   allows none before slot 32010``.

Benches
-------

At commit 9c7e806: the locked bench, 12 of 12 runs (``make bench``); the
directed runs, 5 of 5 on ``rtl/`` and 5 of 5 failing on release 1.2's RTL.
``make mutants`` (coverage and mutants, the directed bench as an extra
bench): lines 99.9%, branches 99.4% (99.2% and 98.5% by the locked bench
alone, which binds at a release); mutants 28 of 30 and 16 of 20 (27 of 30 and
14 of 20 by the locked bench alone, against bars of 26 and 14). The
survivors: five event-counter mutants that show only after 2^32 events (one
of them in the capture of a counter's high half), and
``memory_rvalid & (state == STATE_READ_MEMORY)`` stuck at 1 in the enable of
the configuration master's row copy. That one is, by reasoning, not
observable: the row copy is read only while ``row_valid`` is set, which only
a returned row sets, and the source it copies changes only when a new
request returns; no test was found that tells it apart, and the command's
proof did not decide it within its time.

Ring write latency (``make probe-write-latency``: a copy of the RTL with
display lines, every run of both benches, 17,548 writes paired from the last
word at the node to the register or macro write in the core): median
14.5 ns, 99th percentile 16.0 ns; at most 19.7 ns except behind the words of
reads ended by a header, which the core sends first: 118.2 ns after three
ended 8-word reads in ``cut_pair``. The pairing script fails on a log with
one act removed.

Layouts
-------

``make layouts`` at commit 44b154b (eight threads; from an empty build the
release run's synthesis and both layouts took under 4 minutes). Synthesis: 78,736 instances by its own count (78,713
cells by the sign-off's), 20,790 registers.

F6: 102,738 instances after the repair rounds (taps included, fill left out),
58.2% utilisation, standard-cell area 15,337 um2; global route without
overflow, detailed route without violations; flow timing routed and
repaired: setup +35.4 ps at SS, hold +9.7 ps at FF, at 1.0526 ns.

The pin trial first failed on the new F6: ``hdr_ready`` -76.2 ps at 590 ps
(``clockgate$_813/ENA``). F6's repair had put a repeater of ``hdr_ready``
(``rebuffer7136``) between the east pin (y 143 um) and the output stage's
clock gates (y 43 um), at y 121 um; with the pin moved south the path ran up
to it and back down. The ECO pin stages (and the trial) now bring
``hdr_ready``'s repeaters to the middle of their loads with its input buffer
(``flow/lib/eco.tcl``): the trial then read +27.6 ps (at least 20). E6 then
ended with one port driver 18 ps over its slew limit after routing
(``hdr_data[52]``); the port repair now keeps a 10% margin on slew and load,
and E6 ends clean: 1 cell added, 158 resized, 114 moved, 0 removed; flow
timing setup +35.2 ps, hold +9.7 ps, header outputs +48.8 ps at 612 ps,
``hdr_ready`` +38.4 ps at 590 ps.

Sign-off runs, recorded
-----------------------

Each configuration was run once with ``--record --only
bench,size,placement,routing,power,slack,exceptions,constrained`` on these
layouts, four side by side at ``-j 3``, and ``runs/signoff.csv`` took their
figures (runs at commit 44b154b's build):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Wire (um)
   * - F6 at 850 MHz
     - +171.1
     - +9.4
     - 138.9
     - 854,748
   * - E6 at 850 MHz
     - +167.7
     - +9.4
     - 139.0
     - 894,314
   * - F6 at 950 MHz
     - +47.7
     - +9.4
     - 154.9
     - 854,748
   * - E6 at 950 MHz
     - +44.3
     - +9.4
     - 154.9
     - 894,314

The runs of F6 at 850 MHz and E6 at 950 MHz lost their routing rules check
to the host's memory (the kernel killed the check's router, with four
sign-offs side by side); their figures were written, and the check passed in
the other two runs on the same layouts (F6 at 950 MHz, E6 at 850 MHz).

Release run
-----------

A first ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
96b2f81 lost its F6 sign-off at 950 MHz after 6.3 minutes: the kernel killed
the command for memory, with CI and a crossing check of the main build
running beside the release's two sign-offs. F6 at 850 MHz passed in it
(SIGNOFF PASS, 29 passed, 69.0 minutes). It was stopped, and the release run
started again with nothing beside it.

One ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
c39f94f (documents only after 96b2f81) with an empty ``build/``, started at
02:38 UTC: synthesis and both layouts from the sources, then three lanes;
132 minutes, "25 passed, 2 failed, 0 skipped in 129.6 min"::

   signoff-base      passed in 65.1 min: SIGNOFF PASS pipit_ssm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-950       passed in 65.3 min: SIGNOFF PASS pipit_ssm_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-eco       failed in 64.2 min: SIGNOFF FAIL pipit_ssm_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   signoff-950-eco   failed in 64.3 min: SIGNOFF FAIL pipit_ssm_950_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

E6's ``record`` check, at both grades::

   FAIL  record       20 of 22 items passed, 0 s
           fail eco_cells_added_or_moved: 110, recorded as 138 (within 2.76)
           fail eco_cells_resized: 159, recorded as 227 (within 4.54)

Both figures come from the ``frozen`` check, which the record runs above left
out, so ``runs/signoff.csv`` still held release 1.2's E5 counts. Every other
recorded figure of the four configurations agreed. The counts are now
recorded from E6: ``signoff run signoff/pipit_ssm_eco.toml --record --only
frozen,goals``, and the same for ``pipit_ssm_950_eco.toml``, on the main
build's E6 (the same flow files, so the same layout) wrote
``eco_cells_added_or_moved`` 110, ``eco_cells_resized`` 159 and
``eco_cells_removed`` 0 (``frozen`` passed, 4 of 4; ``goals`` failed there
only on the figures that a partial run does not measure). ``--only frozen``
alone and ``--only frozen,placement`` gave no such figure.

The release run was then repeated on a commit that holds the renewed record:
one ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
d41f2f1 (documents only after 8f9f284, which renewed the record) with an
empty ``build/``, the host otherwise idle, started at 06:16 UTC: synthesis
and both layouts from the sources, then three lanes; 133 minutes, "27 passed,
0 failed, 0 skipped in 133.0 min"::

   signoff-base      passed in 67.5 min: SIGNOFF PASS pipit_ssm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-950       passed in 68.5 min: SIGNOFF PASS pipit_ssm_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-eco       passed in 62.7 min: SIGNOFF PASS pipit_ssm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-950-eco   passed in 64.6 min: SIGNOFF PASS pipit_ssm_950_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

E6's ``frozen`` and ``record`` checks at 850 MHz (the same at 950 MHz, with
``frozen`` in 337 s)::

   PASS  frozen       4 of 4 items passed, 411 s
   PASS  record       22 of 22 items passed, 0 s

Every figure below and in the README is this run's. Each equals the first
run's to the last digit given (setup +171.1 / +167.7 ps at 850 MHz, +47.7 /
+44.3 ps at 950 MHz, hold +9.4 ps, 138.9 / 139.0 mW and 154.9 mW, drop
1.88% and 2.10% on VSS, wire 854,748 and 894,314 um, ECO counts 110, 159 and
0; ``hdr_ready`` +287.5 and +164.1 ps on F6): both layouts came out as in
the first run. The own checks and views gave the lines below again, 23 of
23.

Worst paths, from the four reports:

* F6, setup at SS: ``u_hdr.copy_l4_cover[0]`` to
  ``u_hdr.u_ma0.template_sum[17]``, +171.1 ps at 850 MHz and +47.7 ps at
  950 MHz; header outputs +375.5 and +252.1 ps (``hdr_data[70]``, 470 ps);
  ``hdr_ready`` +287.5 and +164.1 ps into ``clockgate$_813``'s enable
  (470 ps).
* E6, setup at SS: ``hdr_ready`` into ``clockgate$_813``'s enable at 590 ps,
  +167.7 and +44.3 ps (the pin trial asked for 20 ps and read +27.6 ps);
  header outputs +214.4 and +91.0 ps (``hdr_data[456]``, 612 ps).
* Hold at FF, both: +9.4 ps, ``u_hdr.u_fetch.write_data[56]`` to the scan
  input of ``u_cm.stage_tpl[56]``.
* ``frozen``, E6 against F6: ports, logic, clock tree and outline 0 changes;
  110 cells added or moved, 159 resized, 0 removed (at most 4,000).
* Clocks: port-register spread 26.6 ps (F6) and 28.5 ps (E6) at SS, against
  58.8 ps at 850 MHz and 52.6 ps at 950 MHz; clock slew 39.2 and 39.1 ps.
* Static drop: VDD 1.44% and VSS 1.88% at 850 MHz, 1.60% and 2.10% at
  950 MHz, at ``u_cal2`` and ``u_cal3``; power 138.9 and 154.9 mW at TT.
* Equivalence with the synthesised netlist: 611 outputs, 20,790 registers and
  3,281 macro inputs proved; LVS 0 shorts and 0 of 99,219 nets open; DRC 258
  rules.
* Mutants at the release, by the locked bench alone: 27 of 30 and 14 of 20
  (bars 26 and 14).

Own checks and views, 23 of 23 (the third lane; each step's last line; the
directed step's last line is its fifth run's)::

   own-directed           retry_far: BENCH PASS
   own-directed-1.2       expect_all_fail: PASS, all 5 directed runs failed on the faulty RTL
   own-xcheck             xcheck: PASS, 3 seeds
   own-scan-flush-base    scan flush: PASS, 16 chains of 403 to 1358 flops flushed, equal to the chain list
   own-clock-check-base   clock check: PASS, SS 305.7 ps insertion and 59.9 ps skew, FF 196.1 ps insertion and 40.7 ps skew (caps 350 and 80 ps)
   own-pin-order-base     pin order: PASS, 578 header pins: base 578 on the east edge from 4.128 to 143.840 um, 1.968 um inside the corner limits
   own-slvt-base          SLVT share: PASS: 4.2% of 94547 cells, at most 32%
   own-utilisation-base   utilisation: PASS: 58.2%
   own-instance-count-base instance count: PASS, 94570 instances (at most 100000), 23 SRAMs
   own-floorplan-base     floorplan check: PASS, outline, utilisation, macros, keep-outs, pins, layers, taps and scan chains
   own-scan-flush-eco     scan flush: PASS, 16 chains of 403 to 1358 flops flushed, equal to the chain list and the base's chains
   own-clock-check-eco    clock check: PASS, SS 305.8 ps insertion and 60.0 ps skew, FF 198.5 ps insertion and 43.1 ps skew (caps 350 and 80 ps)
   own-pin-order-eco      pin order: PASS, 578 header pins: base 578 on the east edge from 4.128 to 143.840 um, 1.968 um inside the corner limits; eco 578 on the south edge from 71.952 to 205.920 um, 1.818 um inside the corner limits, in one order counterclockwise, other pins unchanged
   own-macros-eco         macro check: PASS, 23 macros (11 fakeram_256x128, 12 fakeregfile_128x64) with the base's name, master, status, location and orientation
   own-budgets-eco        eco sdc check: PASS, func and shift: 577 header outputs at 612.0 ps and hdr_ready at 590.0 ps -max, from the mean clock arrival of clk
   own-budgets-eco-950    eco sdc check: PASS, func and shift: 577 header outputs at 612.0 ps and hdr_ready at 590.0 ps -max, from the mean clock arrival of clk
   own-slvt-eco           SLVT share: PASS: 4.4% of 94547 cells, at most 32%
   own-utilisation-eco    utilisation: PASS: 58.2%
   own-instance-count-eco instance count: PASS, 94570 instances (at most 100000), 23 SRAMs
   handoff-base           pin order: PASS, 578 header pins: base 578 on the east edge from 4.128 to 143.840 um, 1.968 um inside the corner limits
   handoff-eco            pin order: PASS, 578 header pins: eco 578 on the south edge from 71.952 to 205.920 um, 1.818 um inside the corner limits
   check-views-base       model timing: PASS, 4 cases, 72 clocked port group comparisons at 5 ps against the block timed without the CRPR credit: 0 over, largest -1.88 ps (base/func/ss hdr_out clk hold); 0 entries timed on one side only; 12 set_max_delay groups not compared
   check-views-eco        model timing: PASS, 4 cases, 72 clocked port group comparisons at 5 ps against the block timed without the CRPR credit: 0 over, largest -2.60 ps (eco/func/ss hdr_out clk hold); 0 entries timed on one side only; 12 set_max_delay groups not compared

With the CRPR credit, which no timing model can carry, the models read up to
25.7 ps (F6, ``scan_out`` hold) and 22.0 ps (E6, header output hold) less
slack than the block's own timing.

CI (``.ci/run``, an empty home) on a clean clone of 96b2f81, beside the
release run's layouts and own checks: 11 of 11 in 22.6 minutes (the mutant
lane 21.5 minutes).
On a clean clone of 8f9f284 with the host otherwise idle: 11 of 11 in 20.6
minutes.
