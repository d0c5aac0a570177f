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
