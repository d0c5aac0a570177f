Line rate: one decision a cycle with every stream active at load 1.00 and 1.01
==============================================================================

The bench run ``line_rate`` ends with a full-line phase (Pipit-SSM interface,
Rate): all 1,024 streams active at offered loads of exactly 1.00 and 1.01
decisions a slot, one tick a cycle. It prints
``FIGURE line_rate_decisions_per_kcycle N``, the lower of the two loads'
decisions per 1,000 cycles (rounded down), and fails below 1,000, on any
overflow, and when a stream's visit count over a window at load 1.00 is off its
configured rate by more than one visit. The phase is part of the release 1.1
bench (``eco/rate.patch``); the other eleven runs and the run's first two
phases are unchanged, so the bench keeps its twelve runs and no run was merged.

The streams
-----------

* Stream 0: burst 4, gap 8, start slot 0: half the line, in the slots that are
  0 mod 8.
* Stream 1: burst 1, gap 1,024.
* Streams 2 to 1,023: burst 1, gap 2,048.

1/2 + 2/2,048 + 1,022/2,048 = 1.00 exactly. The slow streams' start slots lie
in the first lap (start slot = stream mod 512), so each takes a first gap to
its own place in a 2,048-slot pattern that begins at slot 12,288, and the
steady gaps are written over the ring while the port runs, before those second
visits. Each 8-slot block of the pattern holds stream 0's visit and four slow
visits at offsets 1 to 7; in every eighth block of the pattern's first lap two
slow visits share a slot (eight such slots per 2,048), so the second waits a
cycle in the due queue. No slot of the wheel holds more than three slow entries
over the pattern's four laps, and stream 0 shares no slot. While the first pass
visits every stream the ticks come every third cycle; from slot 11,264 on, one
a cycle.

Windows, each 20,480 cycles (ten patterns; every gap divides it):

1. Load 1.00: opens when the ticks given reach slot 14,336, after seeding, the
   warm-up and one whole pattern (four passes of the wheel) at the steady
   load.
2. Load 1.00 after the header bus holds twice for 60 cycles (2,000 cycles
   apart): opens 2,048 cycles after the second hold. At a full line the
   backlog stays, so this window checks the rates only (design review, R3-3).
3. Load 1.01: stream 1's gap becomes 91 (1.00 - 2/2,048 + 1/91 = 1.0100);
   opens 2,048 cycles after that row is written.

Late inserts, lost ticks and the scan's lag behind ``now`` (``TIME``) are read
over the ring just after each window opens and just after it closes. At one
tick a cycle the scan can never gain on ``now``, so the lag grows by one for
every cycle in which the scan does not read.

Release 1.0: the run fails
--------------------------

``make line-rate-1.0`` at commit 111825b runs the release 1.1 bench's
``line_rate`` run on the released RTL and model through ``signoff``, and
passes only if the run fails with the figure below 1,000. Its lines:

.. code-block:: text

   line_rate: load 1.00 window opens at slot 14336 (cycle 108305)
   line_rate: load 1.00: now - scan 4 slots as the window opened, 80 as it closed
   ERROR ... full line at 1.00: stream 0 made 2550 visits in the window, its rate gives 2560
   line_rate: load 1.00: 20400 decisions in 20480 cycles; late inserts 0, lost ticks 0 in the window; 1 streams off their rate
   line_rate: load 1.00 after two holds of the header bus: window opens at slot 39558 (cycle 133527)
   ERROR ... full line at 1.00 after the holds: stream 0 made 2551 visits in the window, its rate gives 2560
   line_rate: after the holds: late inserts 0, lost ticks 22 in the window; now - scan 255; 1 streams off their rate
   line_rate: load 1.01: now - scan 255 slots as the window opened, 255 as it closed
   line_rate: load 1.01: 20469 decisions in 20480 cycles; late inserts 0, lost ticks 214 in the window
   FIGURE line_rate_decisions_per_kcycle 996
   ERROR ... full line: 996 decisions per 1,000 cycles (load 1.00: 996, load 1.01: 999), below one a cycle
   line_rate: full line over the run: late inserts 0, lost ticks 261, overflows 0
   run line_rate: 3 errors, 180840 cycles, 78214 headers checked
   expect_bench_failure: PASS, the run failed as it must: line_rate_decisions_per_kcycle 996, below 1000

The cause, as the counters and ``TIME`` show it: over the load-1.00 window the
scan fell 76 slots further behind ``now`` (4 to 80), and the window lost 80
decisions (20,400 of 20,480). At one tick a cycle each cycle without a read is
a slot of lag for good, and over a window the decision rate is one less the
lag's growth per cycle. The window has 80 slots holding two due visits, and
release 1.0's rule stops the scan at each: with a read in flight the scan
reads again only into an empty due queue, and the second visit of the slot is
in it for a cycle. A trace of the scan's read condition in a scratch build of
the bench (a probe bound into the wheel scan, not part of the project) counted
80 cycles without a read in that window, every one with the due queue holding
a visit. Stream 0 lost 10 visits with the rest of the line: no tick was lost,
so its schedule in slots held, but the scan reached its slots later. After the
holds the lag reached its limit of 256 and ticks were lost; at load 1.01 it
stayed there (214 lost ticks), and the line was short by 11 decisions.

Release 1.1: the run passes
---------------------------

The same run on the release 1.1 copy (``make mutants-rate`` at commit
111825b, which runs the whole bench first):

.. code-block:: text

   line_rate: load 1.00 window opens at slot 14336 (cycle 108502)
   line_rate: load 1.00: now - scan 0 slots as the window opened, 0 as it closed
   line_rate: load 1.00: 20480 decisions in 20480 cycles; late inserts 0, lost ticks 0 in the window; 0 streams off their rate
   line_rate: load 1.00 after two holds of the header bus: window opens at slot 39558 (cycle 133725)
   line_rate: after the holds: late inserts 0, lost ticks 0 in the window; now - scan 103; 0 streams off their rate
   line_rate: load 1.01 window opens at slot 62551 (cycle 156717)
   line_rate: load 1.01: now - scan 120 slots as the window opened, 255 as it closed
   line_rate: load 1.01: 20480 decisions in 20480 cycles; late inserts 2546, lost ticks 66 in the window
   FIGURE line_rate_decisions_per_kcycle 1000
   line_rate: full line over the run: late inserts 2670, lost ticks 66, overflows 0
   run line_rate: 0 errors, 181031 cycles, 78396 headers checked

At load 1.00 the scan did not lose a read in the window (lag 0 to 0). After the
two holds it stays 103 slots behind ``now`` for good, as a full line must, and
every stream kept its rate with no late insert. At 1.01 the line is
oversubscribed: the scan falls behind until ticks are lost, the short-gap
stream 0 takes the late inserts, and the header bus still carries a decision
every cycle.

Run time: the ``line_rate`` run simulates 181,031 cycles in 1.9 s of
Verilator time (1.5 s on the released RTL); the twelve runs together took
6.3 s in that bench check, with the mutant check's other jobs on the machine,
against the 40 s that the bench check allows. The full-line phase adds about
150,000 cycles to the run's first two phases (27,500 cycles at release 1.0).

Probes that shaped the fix
--------------------------

Scratch builds of the bench on variants of the wheel scan, each run on the
same streams (none of them is part of the project):

* Credits by the read in flight's occupancy and the 27-slot lead bound alone:
  1,000 decisions per 1,000 cycles at both loads, but the ``review`` run
  failed: its four burst-1 gap-8 streams in one slot made 411 visits by slot
  3,699 against 413, since each waits behind the others while the scan reads
  on, and its displacement grew a slot a visit until it saturated at 31.
* With a recovery hold on every issued visit displaced by 4 or more: the
  ``review`` run passed, and the load-1.01 window made 930 decisions per 1,000
  cycles (1,529 held reads in it).
* The hold only while the visit FIFO will hold fewer than two visits: both
  loads 1,000, every run passing.
* After the plan's review (design review, R3-3 and R3-4): the threshold at 8,
  and no read while pops are held and a visit waits. Without the second rule
  the window after the two holds still passed, with 2,590 late inserts in it
  (stream 0 placed late on every visit); with it, none.

Limit of the fix: due visits gathered in slots
----------------------------------------------

``make line-rate-gathered`` (a listed miss) applies
``tests/probes/line_rate_gathered.patch`` to a copy of the release 1.1 bench
and runs its ``line_rate`` run through ``signoff`` on release 1.1
(``line-rate-gathered-1.1``) and on the released RTL
(``line-rate-gathered-1.0``). The full-line phase then draws the slow
streams' places in the pattern at random, from the bench's fixed seed: none in
stream 0's slots, at most four slow entries in any slot of the wheel (three in
the bench). The run's error limit is raised so that it reaches its figure;
its windows and pass bars are the bench's. Both releases fail, at commit
c155753 (about 45 s each):

.. list-table::
   :header-rows: 1

   * - Window
     - Release 1.1
     - Release 1.0
   * - Load 1.00: decisions in 20,480 cycles
     - 18,417 (899 per 1,000)
     - 18,567 (906 per 1,000)
   * - Load 1.00: late inserts, lost ticks in the window
     - 2,311; 1,969
     - 0; 1,854
   * - Load 1.00: scan's lag behind now, window open and close
     - 147 and 255 slots
     - 215 and 255 slots
   * - Load 1.00: streams more than one visit off their rate
     - 5 (stream 0: 2,301 visits against 2,560)
     - 2
   * - Load 1.00 after two header-bus holds: streams off their rate
     - 2
     - 57
   * - Load 1.01: decisions in 20,480 cycles
     - 18,514 (904 per 1,000)
     - 18,418 (899 per 1,000)
   * - ``FIGURE line_rate_decisions_per_kcycle``
     - 899
     - 899
   * - Overflows over the run (spills past three slots)
     - 16
     - 17

The lag reaches the 255 slots at which ticks are lost in every window: at one
tick a cycle the scan never gains on ``now``, so each read it loses is a
decision lost for good. Slots with three or four due visits fill the 8-entry
due queue, whose credits then stop the scan (design review, R3-2), and the
visits behind them are placed late.

How much a fix would have to hold is a property of the schedule, counted by
``scripts/line_rate_backlog.py``: with a scan that never stops and a due queue
without bound, no decision is lost once the queue holds the schedule's
backlog, the largest sum of (decisions - 1) over any stretch of the 2,048-slot
pattern; the last visit of that stretch then waits that many cycles. The
script models no spill, retry or late insert. Its output at c155753::

   spread places (the bench's full-line phase): backlog 3 cycles
   gathered places, 2000 draws from seed 1: backlog least 21, median 40, 90th percentile 52, 99th percentile 64, most 79 cycles
     draws with a backlog of at most 8 cycles: 0.0%
     draws with a backlog of at most 27 cycles: 4.5%
     draws with a backlog of at most 31 cycles: 15.2%

The displacement carries at most 31 slots of lateness (Pipit-SSM interface,
Scheduler), so in 85% of such draws even an unbounded due queue would leave
some stream placed late and off its rate. Release 1.1 meets the line rate
where due visits are spread (backlog 3); schedules whose due visits gather
need a change of the architecture, such as a due queue and displacement that
hold the backlog, or a scan allowed to read ahead of ``now``, which lies
beyond the wheel scan's ECO. This stays an open item, with this run as its
listed miss.

Release 2.0's line-rate run
---------------------------

The line-rate run that release 2.0 was to pass is release 1.1's bench with
``tests/line_rate/line_rate_places.patch`` applied (``tests/line_rate/line_rate.mk``
applies it to a copy of release 1.1's sources; ``rtl/``, ``tb/`` and ``model/``
stay as released). Its full-line phase runs three sets of places, each from a
fresh start, each stream seeded in the wheel slot of its place:

* spread: release 1.1's places (schedule backlog 3 cycles);
* gathered: the slow streams' places drawn from the bench's seed as the probe
  above draws them (backlog 31 cycles);
* worst: the draw with the largest backlog among the 2,000 that
  ``scripts/line_rate_backlog.py`` counts, draw 684 (backlog 79 cycles), which
  the script writes to ``tests/line_rate/worst_draw.hex``.

Each set has windows at load 1.00, at 1.00 after two 60-cycle holds of the
header bus, and at 1.01; the gathered set also at 0.98 (streams 2 + 12k, k = 0
to 81, at gap 4,096: 1 - 82/4,096). A DR-23 phase (spread places, load 0.98)
holds the header bus for 200 cycles, longer than the visit FIFO's 16 visits,
then runs below the line until the lag is regained (at most 16,384 cycles),
and watches stream 0's displacement, bounded from below by the order of the
headers, from before the hold to the end of a rate window: the run fails at
31. A DR-25 phase puts 48 streams in slots 0, 1, 510 and 511 and drives the
scan across seven lap ends while it lags, two of them through the slot-time
wrap (lap 63 to 0), with the scan going on from slot 457 or 458 so that a
two-slot read would start at 511 on some and at 510 on others; every header
is checked in slot order against the model, and the run fails unless both
parities were reached. ``FIGURE line_rate_decisions_per_kcycle`` is the lowest
window at loads 1.00 and 1.01 over the three sets. The run fails below 1,000,
on any overflow in a set, on a displacement of 31 in the DR-23 phase, and on a
stream more than one visit off its rate at 1.00 or below; each window's line
gives its decisions, the lag at its opening and close, and its late inserts,
lost ticks and overflows.

The run first seeded each stream at stream mod 512, as release 1.1's bench
does, with a first gap to its place. With gathered places that crowds the
first visits into wheel slots that still hold other streams' seeded entries:
every scheduler tried spilled past three slots 32 to 34 times (gathered) and
17 times (worst) before the first window, even one that held the line (a
scratch build of the gap-16 probe below, printing each window's overflows:
none in any 1.00 window). Seeding in the place's own wheel slot removes that:
no wheel slot then holds more than the draw's four slow entries.

Release 1.1 fails the run, as ``make line-rate-1.1`` requires (the target
passes only if the run fails with its figure below 1,000). Its lines at
commit 78ef8db:

.. code-block:: text

   line_rate: spread, load 1.00: 20480 decisions in 20480 cycles (1000 per 1,000); now - scan 0 slots as the window opened, 0 as it closed; late inserts 0, lost ticks 0, overflows 0 in the window; 0 streams off their rate
   line_rate: spread, load 1.00 after two holds of the header bus: 20480 decisions in 20480 cycles (1000 per 1,000); now - scan 103 slots as the window opened, 103 as it closed; late inserts 0, lost ticks 0, overflows 0 in the window; 0 streams off their rate
   line_rate: DR-23: now - scan 183 after the hold
   line_rate: DR-23: the lag is not regained: now - scan 183 after 16678 cycles below the line
   line_rate: spread, load 0.98 after the DR-23 hold: 20070 decisions in 20480 cycles (979 per 1,000); now - scan 183 slots as the window opened, 183 as it closed; late inserts 0, lost ticks 0, overflows 0 in the window; 0 streams off their rate
   line_rate: DR-23: stream 0's displacement from the header order over 4957 visits: at least 0 before the hold, at least 0 from the hold on; 0 visits at 31 or more
   line_rate: spread, load 1.01: 20480 decisions in 20480 cycles (1000 per 1,000); now - scan 7 slots as the window opened, 186 as it closed; late inserts 2547, lost ticks 0, overflows 0 in the window; 0 streams off their rate (not checked above the line)
   line_rate: spread places over the set: late inserts 3011, lost ticks 0, overflows 0
   line_rate: gathered, load 1.00: 18529 decisions in 20480 cycles (904 per 1,000); now - scan 209 slots as the window opened, 255 as it closed; late inserts 2327, lost ticks 1894, overflows 10 in the window; 2 streams off their rate
   line_rate: gathered, load 1.00 after two holds of the header bus: 18588 decisions in 20480 cycles (907 per 1,000); now - scan 255 slots as the window opened, 255 as it closed; late inserts 2334, lost ticks 1902, overflows 9 in the window; 2 streams off their rate
   line_rate: gathered, load 0.98: 18144 decisions in 20480 cycles (885 per 1,000); now - scan 216 slots as the window opened, 255 as it closed; late inserts 2331, lost ticks 1889, overflows 4 in the window; 2 streams off their rate
   line_rate: gathered, load 1.01: 18718 decisions in 20480 cycles (913 per 1,000); now - scan 255 slots as the window opened, 255 as it closed; late inserts 2326, lost ticks 1948, overflows 2 in the window; 0 streams off their rate (not checked above the line)
   line_rate: gathered places over the set: late inserts 10883, lost ticks 8285, overflows 28
   line_rate: worst, load 1.00: 18615 decisions in 20480 cycles (908 per 1,000); now - scan 168 slots as the window opened, 255 as it closed; late inserts 2331, lost ticks 1690, overflows 0 in the window; 1 streams off their rate
   line_rate: worst, load 1.00 after two holds of the header bus: 18620 decisions in 20480 cycles (909 per 1,000); now - scan 255 slots as the window opened, 255 as it closed; late inserts 2332, lost ticks 1796, overflows 0 in the window; 2 streams off their rate
   line_rate: worst, load 1.01: 18714 decisions in 20480 cycles (913 per 1,000); now - scan 218 slots as the window opened, 255 as it closed; late inserts 2309, lost ticks 1780, overflows 1 in the window; 0 streams off their rate (not checked above the line)
   line_rate: worst places over the set: late inserts 8018, lost ticks 5703, overflows 1
   FIGURE line_rate_decisions_per_kcycle 904
   line_rate: DR-25: settled at slot 65601: visits 6084, spills 0 0 0, late inserts 0; even stops 3, odd stops 4
   run line_rate: 12 errors, 661208 cycles, 6213 headers checked
   expect_bench_failure: PASS, the run failed as it must: line_rate_decisions_per_kcycle 904, below 1000

The errors are stream 0 (gap 8) and stream 1 off their rates in the gathered
and worst windows at 1.00 and below (stream 0: 2,317 to 2,324 visits against
2,560), the overflows of those two sets (28 and 1, 25 of them inside the
gathered windows), and the figure. The spread set, the DR-23 and the DR-25
phases pass on release 1.1; at one tick a cycle a scan that reads one slot a
cycle cannot regain the lag of the DR-23 hold, which the run prints as a note.
The run takes 661,208 cycles, about 6 s in the sign-off command's bench
check; the twelve runs of that bench came to 12.9 s together, against the
check's 40 s. Each check that the run adds was seen to fail on a bad input in
scratch builds (not part of the project): the displacement check on a scan
without release 1.1's held-pops rule (displacement 31 on stream 0's visit
8,061), the DR-25 visit and slot-order checks on a scan that compares slot 0
with the old lap while it lags (three lap-end streams one visit short at the
wrap), the parity check with filler streams that never stopped the scan, and
the worst-draw file's checks on a corrupted copy. The committed variant
``pairs-clamp6`` below fails the displacement check too.

Release 2.0: the structures tried
---------------------------------

The architecture's direction for release 2.0 is a scan that reads two
consecutive slots a cycle while it lags, within DR-23's rule; it names a
deeper due queue with a wider displacement and a scan that reads ahead of
``now`` as the alternatives. The slot-level reference model has no cycles, so
each structure was run cycle for cycle as a variant of release 1.1's scheduler
under the line-rate run above (design review, DR-24): ``make line-rate-variants``
makes each variant with ``scripts/scan_variant.py`` (the wheel scan
``tests/probes/scan_variants/ssm_wheel_scan.sv`` with the variant's settings,
and small edits to the occupancy array, reinsertion, frame expander and
wiring), runs the line-rate run through the sign-off command's bench check,
and tabulates each log with ``scripts/line_rate_table.py``;
``make line-rate-variant-areas`` synthesises each with the base's script and
tabulates cells and area with ``scripts/synth_area_table.py``. The variant
``calibration`` is the variant scan with every setting at release 1.1's value:
it reproduces release 1.1 window for window (904; 18,529 and 18,615 decisions
at load 1.00 in the gathered and worst sets), as it reproduced the recorded
probe figures (899, 2,311 late inserts, 16 overflows at commit c155753's run)
in a scratch build first.

Figures at commit 78ef8db (``build/line_rate/variants.txt``,
``build/line_rate/areas.txt``). Decisions are per 20,480 cycles at load 1.00;
"out of order" counts the headers that left out of the slot order that the
interface states; overflows are those inside the windows; area is against
release 1.0's synthesis (30,384.1 um2; release 1.1 +105.8 um2).

.. list-table::
   :header-rows: 1
   :widths: 24 30 8 8 6 7 7 10

   * - Variant
     - What it changes
     - Gathered
     - Worst
     - Figure
     - Out of order
     - Over-flows in windows
     - Area, um2
   * - ``calibration``
     - nothing (release 1.1)
     - 18,529
     - 18,615
     - 904
     - 0
     - 26
     - +662.3
   * - ``pairs-dr23``
     - two slots a read, DR-23's simplest rule (the direction)
     - 18,529
     - 18,625
     - 904
     - 0
     - 26
     - +610.2
   * - ``pairs-gap-add``
     - two slots a read, DR-23 held at the gap add and DR-1 at the write
     - 18,501
     - 18,637
     - 903
     - 0
     - 4
     - +633.6
   * - ``queue-16``
     - a 16-entry due queue
     - 19,189
     - 18,872
     - 921
     - 0
     - 33
     - +821.2
   * - ``queue-64-wide``
     - a 64-entry due queue, 8-bit displacement, lead bound 200
     - 19,189
     - 18,872
     - 921
     - 0
     - 33
     - +3,377.9
   * - ``read-ahead-64``
     - the scan may read 64 slots ahead of ``now`` (the bench's settling check fails: the scan passes ``now``)
     - 18,635
     - 18,626
     - 907
     - 0
     - 29
     - +642.8
   * - ``pairs-dr1-q16``
     - two slots a read while no placement is between gap add and write (breaks DR-23); 16-entry queue
     - 19,440
     - 19,480
     - 949
     - 0
     - 32
     - +837.8
   * - ``pairs-dr1-q16-reserve64``
     - the same, pairs only while the lag exceeds 64
     - 19,440
     - 19,480
     - 949
     - 0
     - 32
     - +832.9
   * - ``pairs-dr1-q64-wide``
     - the same with the 64-entry queue and 8-bit displacement
     - 19,480
     - 19,520
     - 951
     - 0
     - 32
     - +3,346.6
   * - ``pairs-oracle-q16``
     - an oracle bound: DR-23 held exactly for the gap-8 stream only (read from the bench's layout); 16-entry queue
     - 19,600
     - 19,440
     - 949
     - 0
     - 37
     - +807.6
   * - ``pairs-oracle-q16-no-recovery``
     - the same, no recovery hold
     - 19,640
     - 19,600
     - 957
     - 0
     - 68
     - +858.9
   * - ``pairs-clamp6``
     - two slots a read whenever lag and credits allow, clamp ``scan + 6`` (DR-23's failing case: 727 decisions in the burst-8 gap-8 phase, displacement 31 in the DR-23 phase)
     - 17,240
     - 17,200
     - 833
     - 0
     - 28
     - +653.6
   * - ``visit-fifo-32``
     - a visit FIFO of 32
     - 18,529
     - 18,615
     - 904
     - 0
     - 26
     - +1,194.1
   * - ``queue-16-no-recovery``
     - 16-entry queue, no recovery hold
     - 19,610
     - 19,513
     - 952
     - 0
     - 69
     - +822.9
   * - ``newest-first``
     - the due queue offers its newest visit first
     - 19,822
     - 19,660
     - 920
     - 336
     - 16
     - +581.9
   * - ``newest-first-q16``
     - the same, 16 entries
     - 19,843
     - 19,380
     - 946
     - 336
     - 3
     - +804.6
   * - ``newest-first-q16-no-recovery``
     - the same, no recovery hold
     - 20,254
     - 19,960
     - 974
     - 336
     - 2
     - +804.8
   * - ``newest-first-fifo-32``
     - newest first, visit FIFO of 32
     - 19,852
     - 19,697
     - 935
     - 290
     - 13
     - +1,207.3
   * - ``newest-first-q16-no-recovery-fifo-32``
     - newest first, 16 entries, no recovery hold, visit FIFO of 32
     - 20,480
     - 20,300
     - 991
     - 290
     - 5
     - +1,439.9
   * - ``pairs-gap-add-newest-q16-no-recovery``
     - the finer pair rule with newest first, 16 entries, no recovery hold
     - 20,206
     - 19,970
     - 975
     - 336
     - 2
     - +767.1
   * - ``pairs-gap-add-newest-q16-no-recovery-fifo-32``
     - the same with a visit FIFO of 32
     - 20,480
     - 20,270
     - 989
     - 290
     - 4
     - +1,402.6

Every variant passes the spread set. None holds the line on the gathered or
the worst places. Besides the rate and overflow failures, ``pairs-clamp6`` and
the two oracle variants fire the DR-23 phase's displacement check, the two
variants with a visit FIFO of 32 reach the DR-25 phase's wraps from one parity
only, and ``read-ahead-64`` fails the bench's settling check. The areas are of probe RTL, not of a designed change: the
variant scan carries the second slot's datapath even where pairs are off (the
calibration variant is +662.3 um2 where release 1.1 is +105.8), so the
differences between variants are the meaningful figures: the visit FIFO of
32 adds 531.8 um2 to the calibration variant, the 8-bit displacement and
64-entry queue 2,556.7 um2 to the 16-entry queue, and the second slot's
datapath about 556 um2 over release 1.1. DR-26 leaves about 300 um2.

The gap-8 stream, probed
   ``make line-rate-gap16`` runs seven of the variants on the same run with
   ``tests/probes/line_rate_gap16.patch``: stream 0 at burst 8 and gap 16,
   still half the line, but with eight slots to spare in its reinsertion loop
   instead of one. Figures at commit 78ef8db (``build/line_rate/gap16.txt``):

   .. list-table::
      :header-rows: 1
      :widths: 30 10 10 8 12 12

      * - Variant (stream 0 at burst 8, gap 16)
        - Gathered
        - Worst
        - Figure
        - Late inserts, gathered 1.00
        - Overflows in windows
      * - ``calibration``
        - 19,831
        - 19,681
        - 960
        - 0
        - 1
      * - ``pairs-dr23``
        - 19,869
        - 19,728
        - 962
        - 0
        - 1
      * - ``pairs-gap-add``
        - 19,985
        - 19,932
        - 973
        - 0
        - 1
      * - ``queue-16``
        - 20,262
        - 19,970
        - 975
        - 0
        - 1
      * - ``queue-16-no-recovery``
        - 20,262
        - 19,970
        - 975
        - 0
        - 1
      * - ``pairs-dr1-q16``
        - 20,479
        - 20,479
        - 999
        - 0
        - 1
      * - ``pairs-oracle-q16``
        - 20,479
        - 20,479
        - 999
        - 0
        - 1

   Without the gap-8 stream, two slots a read that keep the calendar writes
   ahead (``pairs-dr1-q16``) or that hold DR-23 for the half-line stream alone
   (``pairs-oracle-q16``) come within one decision of the line in the gathered
   and worst windows at 1.00 (20,479 of 20,480), make 1,000 in every other
   window, regain the lag of the DR-23 hold (about 10,500 cycles at 0.98),
   with no late insert at 1.00 (``pairs-dr1-q16``: 10 after the holds, 7 at 1.01) and one overflow, in the gathered 1.01 window. DR-23's
   simplest rule still holds pairs back (962).

What the runs show:

* Two slots a read within DR-23's simplest rule change nothing (904, 547
  paired reads over the whole run; 903 with the rule held at the gap add
  only, 2,059 pairs). A gap-8 stream at half the line is found every eight
  slots and its loop from one read of its slot to the next that sees it
  written back is eight cycles, with one cycle to spare after its gap add, so
  with the scan behind ``now`` one of its visits is nearly always between its
  due test and its gap add. A pair also moves the scan one slot past the
  visits of its own first slot at once, so a rule that holds DR-23 exactly for
  every visit allows a pair only where the first slot is known to hold no due
  entry before it is read: a slot with no entry in any lap, 4.1 to 10.5% of
  the wheel's 512 slots (median 7.6%) over the 2,000 gathered draws that
  ``scripts/line_rate_backlog.py`` counts.
* The decisive case is ``pairs-oracle-q16-no-recovery``: it holds DR-23 for
  the gap-8 stream exactly and lets every other visit see the scan move on,
  and in the gathered window at load 1.00 the scan is 1 slot behind ``now`` as
  the window opens and as it closes, no tick is lost, and the window still
  makes 19,640 decisions, with stream 0 at 2,350 visits against 2,560 and
  2,362 late inserts (and stream 0's displacement reaches 31 in the DR-23
  phase, which the run's check reports). With the lag gone no rule of when to read two slots can
  add a decision. The loss is the gap-8 stream waiting, in the schedule's
  dense stretches, for room in the visit FIFO or behind other due visits: its
  loop has one slot to spare, so the wait makes it late, its displacement
  saturates and its schedule slips. The gap-16 probe shows the converse: with
  slack in that loop the same pairs hold the line within one decision.
* What shortens that wait lies outside the architecture's list and the
  budget: offering the newest due visit first breaks the slot order that the
  interface states (290 to 336 headers out of order) and a visit FIFO of 32
  adds 532 um2; together, with a 16-entry queue and no recovery hold, the
  gathered set reaches the line and the worst set (backlog 79) stays at 991
  per 1,000, with overflows in the windows.
* A deeper due queue and a wider displacement remove the credit stalls but
  not the gap-8 stream's waits (921 either way: the 64-entry queue with the
  8-bit displacement gives the 16-entry queue's figures, for 2,557 um2 more).
  A scan that reads ahead of ``now`` cannot outrun one tick a cycle (907).

Release 2.0 is therefore stopped before the RTL, as DR-26 directs when no
structure fits: no structure tried holds the line on gathered places with the
run's gap-8 stream at half the line, and those that come nearest break the
interface's visit order and cost about five times the area that F4's outline
leaves. Where no stream's gap is below 16, two slots a read with a finer rule
than DR-23's simplest form come within one decision of the line; that result
is a probe, and its rule needs its own proof or assertion (DR-23). Gathered
places stay an open item (README; below, The open item), with this run as
its listed miss. No 2.0 layout, sign-off or view exists.

On a clean clone of 785fb82, ``make line-rate-variants line-rate-gap16`` and
``make line-rate-variant-areas`` gave the tables above line for line (runs,
Release 1.1: Continuous integration).

The open item
-------------

As the README gave it at release 2.0's stop (moved here when release 1.2
began on main; the README keeps a short form).

Release 2.0 was to make one decision a cycle where due visits gather in
slots, as a change of the scheduler and a new layout of both revisions. Its
line-rate run (``tests/line_rate/line_rate_places.patch`` on release 1.1's
bench: spread, gathered and worst-draw places, a 0.98 window, a DR-23 hold
phase and a DR-25 lap-wrap phase) fails on release 1.1 with 904 decisions per
1,000 cycles (``make line-rate-1.1`` at 78ef8db). The architecture's
direction (two slots a read within DR-23) and its named alternatives (a
deeper due queue with a wider displacement, a scan that reads ahead of
``now``) were run cycle for cycle as 21 variants of release 1.1's scheduler
(``make line-rate-variants`` at 78ef8db): the direction gives 904, the
alternatives 921 and 907, and the nearest to the line, 991, needs a visit
order that breaks the interface and about 1,440 um2 where the outline leaves
about 300 (``make line-rate-variant-areas``). What stops it is the run's
gap-8 stream at half the line, whose 8-cycle loop has one slot to spare: a
variant that holds DR-23 for that stream alone keeps the lag at one slot and
still makes 19,640 decisions in 20,480 cycles, while with the stream at gap
16 (``make line-rate-gap16``) two slots a read come within one decision of
the line (above; plan, Release 2.0; design review, Release 2.0).

Line rate with due visits gathered in slots (a listed miss). Release 1.0
made 996 decisions per 1,000 cycles at offered loads of 1.00 and 1.01
(``make line-rate-1.0``); release 1.1 makes 1,000 where the due visits are
spread, at most two in a slot. With the slow streams' places drawn at random
both releases fall short: 899 per 1,000 in the probe of ``make
line-rate-gathered`` (at c155753), and release 1.1 904 in release 2.0's
line-rate run (``make line-rate-1.1`` at 78ef8db: 18,529 and 18,615
decisions in 20,480 cycles at load 1.00 on the seed's and the worst draw's
places, 28 and 1 spills past three slots, the gap-8 stream about a tenth
behind its rate). Release 2.0 was to fix it and stopped before the RTL: no
structure tried holds the line, the nearest (991) breaks the interface's
visit order and needs about five times the area that F4's outline leaves.
What limits it: the gap-8 stream at half the line waits in the schedule's
dense stretches, and with an 8-cycle reinsertion loop at one slot a cycle
nothing repays the wait; with that stream at gap 16 two slots a read come
within one decision of the line, by a rule finer than DR-23's simplest form
that still needs its proof. A remedy for gap-8 streams would change the
reinsertion loop, the visit FIFO's depth or the visit order, beyond the
scheduler-only derivative that fits the outline. No run measures the loss
under a generator's real schedules.

From release 1.2 on, main's ``rtl/``, ``tb/`` and ``model/`` carry release
1.1's function, and the run stays on them as ``make line-rate-gathered``: a
listed miss, so the target passes only while the run fails below 1,000.
Release 1.2 changes no function, so the figure stays release 1.1's 904 until
a run on main's sources is recorded.

Target names
------------

The records above name each target as it was at the commit they cite:

* ``make line-rate-1.0`` (commits 4582c97 to 77cea42): the release 1.1
  bench's line-rate run on release 1.0's RTL. It has left main; release
  1.1's tree (22baf87) has it.
* ``make line-rate-gathered`` (c155753 to 77cea42): the probe with
  ``tests/probes/line_rate_gathered.patch``, on release 1.1 and 1.0. The
  probe and its patch have left main.
* ``make line-rate-1.1`` (7d78cf6 to 77cea42): release 2.0's line-rate run on
  release 1.1's copy of the sources. From release 1.2 on, the same run on
  main's merged sources is named ``make line-rate-gathered``.
* ``make line-rate-variants``, ``make line-rate-variant-areas`` and ``make
  line-rate-gap16`` keep their names; from release 1.2 on they make their
  variants from main's sources.
