Mutant check
============

The mutant check of ``signoff`` (bars: 26 of 30 over all modules, 14 of 20 in
control logic) reads the RTL through Yosys, writes it out flat with the drawn
mutants selectable, and builds the bench around it in Verilator at -O1.

Build time-out (RTL of commit 2eb7b4f)
--------------------------------------

The check stopped at its 60-minute time-out while compiling the bench. In the
generated C++, one group file had not finished. It holds a 13,071-line
function that computes the 2,048-bit next state of the occupancy array in one
expression. Compiled alone:

* that file had not finished after 20 minutes;
* its neighbour, the 5,120-bit displacement array, took 21 s.

The occupancy module was taken through the check's Yosys steps and built alone
in two forms:

* as written then (one ``occupied_next`` vector): not finished after 15 minutes;
* as one 4-bit register per slot with its own decode: 8.9 s.

Fix (commit e6adce6): one register per slot, with the same function. The
placed netlist was proved equal to the new RTL by the equivalence checker
(``make placed-equiv``), and the sign-off's ``equiv`` and ``rtl`` checks pass
on F2 and F3.

First result (commit e6adce6)
-----------------------------

The check ran in 20 minutes (``-j 4``):

* all modules: 27 of 30 caught;
* control logic: 12 of 20 caught, 1 proved equivalent, which is under the bar
  of 14.

Survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Why no run caught it
   * - 4 (all)
     - Occupancy of slot 284, entry 2 stuck at 1
     - No run filled three or more entries of that slot and checked the spill counts
   * - 12 (all)
     - Event counter 2 (spills of depth 1): carry flag of segment 2 held in reset
     - Shows only after 2^24 counts
   * - 22 (all)
     - Retry queue read pointer, bit 0 stuck at 0
     - No run had two streams in the retry queue at once
   * - 93 (control)
     - Configuration master: the high half of a counter is never captured on a low-word read
     - The high half (bits 47:32) is 0 below 2^32 counts
   * - 97, 99, 102 (control)
     - Event counters 3, 5 and 7: segment 3 held clear, carry flags of segment 2 never set
     - Show only after 2^24 counts
   * - 100, 101, 105, 108 (control)
     - Displacement write of one stream (444, 455, 530, 589) lost or misdirected
     - No run checked those streams' visits exactly against the rules

Better tests
------------

Two bench runs were added. Both take their expected values from the interface
description's rules and the reference model.

``counters``
   Chains of streams spill to depth 1 and 2 on every visit, and four streams
   overflow against walls of parked streams. Ticks come every cycle, so most
   are lost. The run lasts until about 90,000 visits. Every counter is then
   compared with the model, the header bus or the ticks given:

   * spills of depth 1, lost ticks, frames and visits pass 65,536;
   * spills of depth 2 and overflows pass 255.

   It also checks a low-then-high read against one read, and clears by a
   write to either word.

   It catches 4, 22, 100, 101 and 108. It was seen failing on two faults
   planted by hand in a copy of the counter (segment 1's carry flag never
   set; segment 1 never stepping).

``crowded``
   The first case is a full wheel. Blocks of three slots, all four entries
   in use, move on by 160 slots, and slot 284 is among them. Every header is
   checked against the model's order, and the spill and overflow counters
   against the model's counts.

   The second case is a crowded retry queue, with up to four streams waiting
   at once. Each stream's visit count must be within one visit of its rate,
   and the queue must be first in, first out.

   It catches 4, 22, 100, 101, 105 and 108.

In branch runs of each test alone the check gave 29 of 30 and 15 of 20
(``counters``), and 29 of 30 and 16 of 20 (``crowded``).

The counters run also found that the reference model counted an overflow for
every failed search, and a spill for a retry placed beyond its search start.
The RTL counts one overflow a visit and nothing for the retry. The interface
description now states the RTL's rule, which is the architecture's, and the
model follows it (commit e0c456d).

With both runs
--------------

* Full sign-off run on F3 (commit db429ca): 29 of 30 and 16 of 20.
* CI on a clean clone of the same commit: 29 of 30 and 16 of 20.
* Full sign-off run on F4 (commit cdeb6c3): 28 of 30 and 16 of 20.

In the F4 run mutant 0 (``u_cm.row_data`` captured while ``memory_rvalid``
is low) counted as a survivor. Its proof of equivalence had finished in the
other two runs, but not here: a flow rebuild was running on the machine.

Still surviving, and why no short test reaches them
---------------------------------------------------

* 12, 97, 99, 102: a fault in segment 2 or 3 of a 48-bit counter shows only
  after 2^24 (16,777,216) counted events.
  * The cheapest counter, lost ticks, counts one a cycle, which is about 280 s
    of simulation against the bench's 40 s.
  * Overflows come at most one every four to five cycles, since no visit starts
    while a retry waits.
* 93: needs 2^32 events. A counter can only be cleared, not preset, so the
  captured high half is 0 in any reachable run.

Known weakness: the displacement mutants are caught because the crowded run's
streams include the four whose write decode each mutant breaks (444, 455, 530,
589). A new draw that breaks another stream's decode is caught only if that
stream spills or clamps in a run that checks its visits exactly.
