Line rate: one decision a cycle with every stream active at load 1.00 and 1.01
=============================================================================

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

A scratch variant of the full-line phase (not part of the project) drew the
slow streams' places in the pattern at random instead, keeping at most four
entries in any slot of the wheel and none in stream 0's slots. Both releases
then fall far short at load 1.00:

* release 1.0: 18,576 decisions in the 20,480-cycle window (907 per 1,000),
  1,833 ticks lost in the window, every stall with the due queue holding a
  visit;
* release 1.1: the scan lost 2,140 reads in the window (1,188 with the due
  queue holding visits, 952 recovery holds), ticks were lost, and stream 0 and
  many slow streams fell more than a visit short; the run stopped at its error
  limit.

At exactly line rate every read the scan loses is a decision lost for good.
Slots with three or four due visits fill the 8-entry due queue, whose credits
then stop the scan (design review, R3-2), and stream 0, held behind them, is
placed late and held back by the recovery hold. Release 1.1 meets the line rate
where the due visits are spread, at most two in a slot, as in the line-rate
run; schedules that gather several due visits in a slot need a deeper due
queue or a second occupancy read, which lie beyond the wheel scan's ECO. This
stays an open item.
