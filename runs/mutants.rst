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
* Check of the function alone on commit 19ed6dd (no bench change since the
  runs were added): 29 of 30 and 16 of 20, with ``signoff run
  signoff/pipit_ssm.toml -j 3 --only lock,design,bench,coverage,mutants``.
  Survivors: 12, 93, 97, 99 and 102. The whole command took 15 minutes 21
  seconds, 920 s of it in the mutant check, with another job on the machine.

In the F4 run mutant 0 (``u_cm.row_data`` captured while ``memory_rvalid``
is low) counted as a survivor. Its proof of equivalence had finished in the
other two runs, but not here: a flow rebuild was running on the machine. In
the run on 19ed6dd the proof finished, and mutant 0 counted as equivalent.

Time-out of the equivalence proofs
----------------------------------

A mutant that no run catches is proved equivalent when its proof finishes;
one still undecided after about a minute (the sign-off's description of the
mutant check) counts as a survivor. In the F4 run, with a flow rebuild beside
it, mutant 0's proof did not finish in that minute; on a quieter machine it
finishes and proves the mutant equivalent (check at 19ed6dd; CI at e50fb8d).
Both configurations now set ``patience = 3``, which multiplies every tool's
time-out by three, so that machine load no longer decides a proof.

CI on a clean clone at e50fb8d (``make ci``, mutant check beside the layout
steps): 29 of 30 (2 others proved equivalent, mutant 0 among them) and 16 of
20 (1 proved equivalent), in 15.4 minutes for the whole run.

Still surviving, and why no short test reaches them
---------------------------------------------------

* 12, 97, 99, 102: a fault in segment 2 or 3 of a 48-bit counter shows only
  after 2^24 (16,777,216) counted events: on counters 2 (12), 3 (97), 5 (99)
  and 7 (102).
* 93: the high half of a counter is never captured on a low-word read. The
  captured half stays at its reset value, 0, which is also the true high
  half below 2^32 counts.

Three ways to reach these counts in a bench run were looked at. None of
them fits the sign-off's rules and time.

Preset of a counter's segments from the bench
   A hierarchical assignment, a force and release, or a deposit into
   ``u_cm.g_counter[c].u_counter.segment`` would start a counter just below
   a segment boundary, and real events would then carry it across. This is
   not allowed: the sign-off's rules for the bench say that it does not
   reach inside the design, and the design check counts each place where it
   does (item ``bench/inside``, 0 today), so one such place fails the
   sign-off. No such test was written. Two more obstacles:

   * The bench already has the 12 runs that the sign-off allows. A new test
     would have to become part of an existing run.
   * The two builds name the registers differently. The mutant build reads
     the design through Yosys and writes it as one flat module. There the
     segments of counter 7 are one escaped name,
     ``\u_cm.g_counter[7].u_counter.segment``, while the bench build keeps
     the hierarchy. Both builds compile with the same defines (``FUNCTIONAL``
     and an empty ``UNIT_DELAY``), and a run of a mutant differs only in a
     plusarg that selects the mutant. No define or elaboration-time choice
     can therefore pick the right form for each build, and a name that one
     build lacks stops elaboration in that build.

Preset over the register ring
   The interface description (Pipit-SSM interface, Register ring) lets a
   counter be read or cleared: a write to either word clears it. A counter
   cannot be preset, and the RTL is frozen.

Counting real events
   A counter takes at most one event a cycle; only ring errors count two.
   The figures below come from the ``counters`` run in the check on 19ed6dd:

   * In its counting phase of about 94,000 cycles, lost ticks reached
     67,946 (0.72 a cycle), spills of depth 1 66,952, spills of depth 2
     19,980 and overflows 740. An overflow comes at most once in four to
     five cycles, since no visit starts while a retry waits.
   * The bench build ran its 136,453 cycles in 1.04 s, about 131,000 cycles
     a second. 2^24 lost ticks need about 23 million cycles, about 180 s;
     even one event every cycle needs 128 s. All runs together must stay
     under 40 s, and take 4.3 s today.
   * The mutant build (flat, C++ at -O1) ran the same 136,453 cycles in
     11.0 s, about 12,400 a second. One 2^24 run would take about 31 minutes
     for each mutant that no earlier run catches.
   * 2^32 events (93), even at one a cycle (ready stalls with ``hdr_ready``
     held low), take about 9 hours in the bench build.

The sign-off's description of the mutant check allows for this: long
counters leave survivors that no short test reaches, and the bars leave room
for them. The counts stay above the bars: 29 of 30 (bar 26) and 16 of 20
(bar 14).

Known weakness: the displacement mutants are caught because the crowded run's
streams include the four whose write decode each mutant breaks (444, 455, 530,
589). A new draw that breaks another stream's decode is caught only if that
stream spills or clamps in a run that checks its visits exactly.

Limits of the check's build
---------------------------

The mutant check reads the RTL through Yosys and simulates what Yosys
writes. A write at a variable offset of a packed vector came out wrong
there, and a 2,048-bit next state did not compile within an hour (Build
time-out, above). The RTL therefore decodes such indices into enables, and
keeps the occupancy as one register a slot. (Moved from the README's open
items when release 1.2 began.)
