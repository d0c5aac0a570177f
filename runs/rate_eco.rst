Release 1.1 layouts: the fixed base F4R and the fixed ECO revision E1R
======================================================================

F4R is release 1.1's fixed base: a scripted functional ECO on a copy of F4's
routed database (``make rate-layout``; ``flow/rate.mk``,
``flow/pipit_ssm/rate_start.tcl``, ``rate_eco.tcl`` and ``rate_final.tcl``,
``flow/lib/feco.tcl``, ``scripts/feco_cones.py``). E1R is release 1.0's pin
ECO, its stages unchanged, run on F4R (``make rate-eco-revision``). Figures
below are from the stage reports of the build at commit 33976b4
(``build/rate/flow/feco_plan.log``, ``feco_keypoints.txt``,
``rate_eco.report.txt``, ``6_final.counts.txt``, ``equiv.txt`` and
``build/rate/eco/*.log``); the sign-off of both is below, and the release
run's in runs, Release 1.1.

How the change was found (DR-20)
--------------------------------

``scripts/feco_cones.py`` reads the released and the release 1.1 synthesised
netlists through the cells' Liberty functions and compares them at every key
point: each register's data input (scan enable at 0), each clock gate's
enable and test enable, each output port and each SRAM input, with registers,
input ports, SRAM outputs and clock gate outputs as its inputs, matched by
name. The key points are compared in an and-inverter graph that keeps each
netlist's own structure, as the sign-off's equivalence proof meets it: by
structure, by random simulation, then by ABC at a quick, a middle and the
sign-off's effort (50,000 conflicts), and what ABC leaves open goes to the
equivalence checker.

Of 47,922 key points, 34,883 were equal by structure and 12,937 proved equal
by ABC; 54 were told apart by simulation and 10 by a counter-example of the
checker. Those 64 are the wheel scan's read decision and what follows from it,
and nothing else: the ``scan``, ``scan_ahead``, ``lag``, ``address_valid`` and
``cal_ren`` registers, the five clock gates whose enable is the read decision,
and the reinsertion's ``e4_lead`` (which takes the scan step). The two
netlists have the same registers: the patch adds and removes none.

Another 32 key points, all of them bits of the CRC's ``partial`` register
(``u_hdr.u_crc``, unchanged RTL), are equal in function (the checker proves
them) but ABC leaves them open at the sign-off's effort: the 1.1 synthesis
groups their XOR trees otherwise than the released one. The first fixed base,
which kept F4's CRC, failed the sign-off's ``equiv`` on 31 such registers.
The stage therefore rebuilds them in the 1.1 structure, together with the 6
bits of the same register that ABC proved only at the sign-off's effort: 38
key points.

What was rebuilt
----------------

Only the cones of the 102 key points were copied from the 1.1 synthesis, as
cells named ``rate_*``: 1,091 cells, 208 for the wheel scan's change and 883
for the CRC bits. A 1.1 net whose function a net of F4 already computes
(proved) is taken from F4, or made by one new gate of F4's nets: 559 nets were
taken from F4. In the CRC cones, an F4 net stands for a 1.1 net only where the
two were proved equal in each netlist's own structure (664 of 1,550 nets). The
old gates left without loads were swept (751). No clock buffer, clock gate,
register, macro or pin was added, removed, moved or resized, and the scan
chains are F4's.

Repair touched only the paths through the change (the new cells and the
changed key points' fan-in, about 9,400 nets), with every other cell locked
and held: the credit path (the address register through the occupancy's
512-way selection, the due test's push count and the credit adder to the read
decision and ``lag``) was 406 ps short at SS after the change. Rounds 1 to 4
only sized cells (thresholds first), which left it 16.7 ps short; round 5 let
the repair clone gates, and its steps for that added a few buffers. An earlier
build whose later rounds buffered freely put 655 buffers on that cone for its
last 17 ps, which took the change over the cap (1,799 added and 374 moved).

Counts against F4, fill apart: 1,187 cells added (1,091 planned, 96 by
repair), 751 removed, 2,239 resized, 385 moved (resized cells legalised);
added + moved 1,572, within the 2,000 allowed.

Slacks
------

Worst slack at SS (setup) and FF (hold), extracted, propagated clocks, the
flow's constraints:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, whole block
     - Hold, whole block
     - Setup at the changed key points
     - Hold at the changed key points
   * - F4 (release 1.0 logic)
     - +62.7 ps
     - +9.64 ps
     - +107.6 ps
     - +27.0 ps
   * - F4R
     - +7.7 ps (``u_sched.u_ws.lag[3]``, from the calendar macro's read)
     - +9.64 ps
     - +7.7 ps
     - +32.6 ps

No slew or capacitance violation, no routing violation after fill. The
stage's own key-point check of F4R's netlist against the 1.1 synthesis
(``build/rate/flow/equiv.txt``, the scan outputs left out): 47,906 key points,
26,816 equal by structure, 21,089 proved, 1 proved only at the sign-off's
effort (``partial[93]``), 0 changed. It is the stage's check; the sign-off's
``equiv`` is the one that counts.

E1R, the pin ECO on F4R: 0 cells added, 75 moved, 113 resized, 0 removed, as
on F4 (E1); setup +7.7 ps at SS, hold +9.26 ps at FF.

The picture ``doc/figures/layout_rate.png`` (``make figures``, from
``make rate-layout``'s drawing) shows F4R with the added cells marked: one
group at the wheel scan and the occupancy array in the north, one at the
header unit's CRC in the south.

Sign-off of both layouts
------------------------

``signoff run signoff/pipit_ssm_rate.toml -j 4 --record`` on F4R at commit
33976b4 (79.2 minutes, beside the next run for most of it)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  frozen       5 of 5 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pipit_ssm_rate: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/pipit_ssm_eco_rate.toml -j 5 --record`` on E1R at
commit 33976b4 (63.6 minutes)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed
   PASS  design       14 of 14 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  frozen       4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pipit_ssm_eco_rate: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Worst paths and figures of these runs (``build/signoff_rate/report.json``,
``build/signoff_eco_rate/report.json``):

.. list-table::
   :header-rows: 1

   * - Item
     - F4R
     - E1R
   * - Setup, ``func``, SS
     - +27.9 ps, ``u_sched.u_ws.address_slot[3]`` to ``lag[3]`` (the credit path)
     - +27.9 ps, the same path
   * - Header output setup, ``func``, SS
     - +398.3 ps, ``hdr_data[504]``
     - +215.8 ps, ``hdr_data[509]``
   * - Hold, ``func``, FF
     - +9.1 ps, ``u_hdr.u_out.skid_entry[865]`` to ``hdr_data[193]`` (scan input)
     - +8.9 ps, the same path
   * - ``equiv`` against the 1.1 synthesis
     - 20,780 of 20,780 registers' next states, 611 of 611 outputs, 3,281 of 3,281 macro inputs proved
     - 6 of 6 items
   * - ``frozen``
     - 0 changes to ports, pins, pin order, outline and clock tree (against F4)
     - 0 changes to ports, logic, clock tree and outline (against F4R)
   * - Cells added or moved (goal)
     - 1,572 (at most 2,000); 2,239 resized, 751 removed
     - 75 (at most 4,000); 113 resized, 0 removed
   * - Clock slew at TT; ``clk`` port-register skew at SS
     - 39.2 ps; 28.6 ps
     - 40.0 ps; 28.3 ps
   * - Routing; wire
     - 0 violations, 0 of 97,031 nets open; 853.1 mm
     - 0 violations; 887.4 mm
   * - DRC; LVS
     - 0 judged markers on 126 of 630 windows (89,870 in the 15 rules that stock blocks break); LVS 7 of 7
     - 0 judged markers (91,676 in those rules); LVS 7 of 7
   * - Static IR at TT; power
     - VDD 2.30%, VSS 2.47%; 138.8 mW
     - the same; 138.8 mW
   * - Line rate (goal)
     - 1,000 decisions per 1,000 cycles
     - 1,000

Earlier forms
-------------

* The patch's first form read the occupancy combinationally in the credit
  path; the stage's first form, which repaired by buffering only and kept
  every base cell's size, missed SS by 397 ps on it.
* The credits were then taken from a registered snapshot (four flops at the
  scan's slot, a cycle earlier). That needs a second 512-way selection of the
  occupancy, indexed by the scan instead of the address register: about 1,400
  cells. Built with it (commit 5a65c96), F4R had 1,864 cells added (within
  the cap), but it kept F4's CRC and failed the sign-off's ``equiv``. A trial
  of that stage with the CRC rule above added (its plans only, not committed)
  came to 2,815 planned cells, 2,704 without its copies for time and 2,545
  with no timing rule: over the cap before any repair. The four flops also put one chain four
  flops over the others. The patch went back to the combinational form, which
  the sizing repair closes.
