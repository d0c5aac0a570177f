Release 1.0
===========

Commit a34c66c. From a clean clone of that commit, with an empty ``build/``,
an empty home and the locked limits beside it, one command::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

synthesised the frozen RTL, laid out the base (F4) and built the ECO
revision (E1) on a copy of its routed database, then ran two lanes side by
side: the sign-off command with the release bars on the base and then on the
ECO revision; and every own check on both layouts, then the hand-off views
of both revisions with their checks. It ended with every step passed in
59.6 minutes (3,573 s): synthesis and both layouts 3 minutes; the base's
sign-off 28.6 minutes, then the ECO revision's 28.0; the own checks and the
views, 20 minutes in all, beside the base's sign-off.

Base revision
-------------

``signoff run signoff/pipit_ssm.toml -j 12 --release`` (28.6 minutes)::

   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pipit_ssm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compared the run's figures with ``runs/signoff.csv``:
all 18 within 2%, so the layout rebuilt from this commit is the one recorded
at cdeb6c3 (setup +75.8 ps, hold +9.1 ps, 843,903 um of wire, 14,939.6 um2 of
cells, the same).

ECO revision
------------

``signoff run signoff/pipit_ssm_eco.toml -j 12 --release`` (28.0 minutes)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed
   PASS  design       14 of 14 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed
   SIGNOFF PASS pipit_ssm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its ``record`` check compared 21 figures with the rows that the recorded run
of E1 wrote (commit 19886be): all within 2%. The ``frozen`` check found no
change to ports, logic, clock tree or outline against the base's routed DEF;
the goal on cells added or moved read 75 (at most 4,000), with 113 resized
and 0 removed. Worst paths: setup +74.8 ps at SS, header output +205.5 ps at
SS against 612 ps outside (``hdr_data[509]``), hold +9.1 ps at FF on a scan
input, as in the base. Clock slew 40.6 ps, port-register skew 28.1 ps at SS
and 28.5 ps at FF, IR VDD 2.30% and VSS 2.47%, power 138.8 mW at TT.

Own checks and views
--------------------

One verdict line a step, as ``make signoff`` printed them::

   own-xcheck             passed in 0.0 min: xcheck: PASS, 3 seeds
   own-scan-flush-base    passed in 1.9 min: scan flush: PASS, 16 chains of 404 to 1357 flops flushed, equal to the chain list
   own-clock-check-base   passed in 2.7 min: clock check: PASS, SS 322.8 ps insertion and 49.7 ps skew, FF 212.2 ps insertion and 43.7 ps skew (caps 350 and 80 ps)
   own-pin-order-base     passed in 0.0 min: pin order: PASS, 578 header pins: base 578 on the east edge from 4.128 to 143.840 um, 1.968 um inside the corner limits
   own-slvt-base          passed in 0.0 min: SLVT share: PASS: 5.0% of 91891 cells, at most 32%
   own-utilisation-base   passed in 0.0 min: utilisation: PASS: 57.6%
   own-instance-count-base passed in 0.0 min: instance count: PASS, 91914 instances (at most 100000), 23 SRAMs
   own-floorplan-base     passed in 0.1 min: floorplan check: PASS, outline, utilisation, macros, keep-outs, pins, layers, taps and scan chains
   own-scan-flush-eco     passed in 1.9 min: scan flush: PASS, 16 chains of 404 to 1357 flops flushed, equal to the chain list and the base's chains
   own-clock-check-eco    passed in 3.2 min: clock check: PASS, SS 323.3 ps insertion and 47.8 ps skew, FF 215.0 ps insertion and 45.4 ps skew (caps 350 and 80 ps)
   own-pin-order-eco      passed in 0.1 min: pin order: PASS, 578 header pins: base 578 on the east edge from 4.128 to 143.840 um, 1.968 um inside the corner limits; eco 578 on the south edge from 71.952 to 205.920 um, 1.818 um inside the corner limits, in one order counterclockwise, other pins unchanged
   own-macros-eco         passed in 0.0 min: macro check: PASS, 23 macros (11 fakeram_256x128, 12 fakeregfile_128x64) with the base's name, master, status, location and orientation
   own-budgets-eco        passed in 2.5 min: eco sdc check: PASS, func and shift: 577 header outputs at 612.0 ps and hdr_ready at 590.0 ps -max, from the mean clock arrival of clk
   own-slvt-eco           passed in 0.1 min: SLVT share: PASS: 5.2% of 91891 cells, at most 32%
   own-utilisation-eco    passed in 0.1 min: utilisation: PASS: 57.6%
   own-instance-count-eco passed in 0.0 min: instance count: PASS, 91914 instances (at most 100000), 23 SRAMs
   handoff-base           passed in 1.9 min: pin order: PASS, 578 header pins: base 578 on the east edge from 4.128 to 143.840 um, 1.968 um inside the corner limits
   check-views-base       passed in 0.8 min: model timing: PASS, 4 cases, 72 clocked port group comparisons at 5 ps against the block timed without the CRPR credit: 0 over, largest -1.99 ps (base/shift/ss scan_in ring_clk setup); 0 entries timed on one side only; 12 set_max_delay groups not compared
   handoff-eco            passed in 1.5 min: pin order: PASS, 578 header pins: eco 578 on the south edge from 71.952 to 205.920 um, 1.818 um inside the corner limits
   check-views-eco        passed in 0.6 min: model timing: PASS, 4 cases, 72 clocked port group comparisons at 5 ps against the block timed without the CRPR credit: 0 over, largest -2.02 ps (eco/func/ss hdr_out clk hold); 0 entries timed on one side only; 12 set_max_delay groups not compared

The view checks also printed, for each revision, the pins check and the
models' difference with the block's own timing with the CRPR credit::

   view pins: PASS, 688 abstract pins (2 supply), 686 netlist ports and 688 pin order rows agree in names and directions, and abstract and pin order in edge, layer and position to 0.005 um (578 east, 2 none, 34 north, 74 west)
   model timing: against the block's own timing with the CRPR credit, 28 of 72 comparisons over 5 ps, largest -19.05 ps (base/func/ss hdr_out clk setup): not met, the credit that a timing model cannot carry
   view pins: PASS, 688 abstract pins (2 supply), 686 netlist ports and 688 pin order rows agree in names and directions, and abstract and pin order in edge, layer and position to 0.005 um (2 none, 34 north, 578 south, 74 west)
   model timing: against the block's own timing with the CRPR credit, 28 of 72 comparisons over 5 ps, largest -20.00 ps (eco/func/ss hdr_out clk hold): not met, the credit that a timing model cannot carry

Target figures
--------------

The README's target table at this release, from the release run unless a
row names another run (moved here when release 1.1 took its place):

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Base revision, F4
     - ECO revision, E1
     - From
   * - Core clock 850 MHz at SS, 0.63 V, 100 C, OCV 5%
     - setup slack +75.8 ps
     - +74.8 ps
     - ``signoff`` slack
   * - Hold with 8 ps uncertainty
     - +9.1 ps at FF, +23.8 ps at SS (scan inputs)
     - +9.1 ps at FF, +23.8 ps at SS
     - ``signoff`` slack
   * - Ring 125 MHz asynchronous; scan shift 100 MHz
     - 36 of 36 slack items in ``func`` and ``shift``
     - 36 of 36
     - ``signoff`` slack
   * - Header budgets: base 470 ps out and in; ECO 612 ps out, 590 ps in
     - worst output +399.9 ps at SS
     - worst output +205.5 ps at SS; ``hdr_ready`` +130.6 ps at SS, on a clock-gate enable
     - ``signoff`` slack; ``hdr_ready``: block timing of ``make check-views``
   * - ECO budgets held in both modes (DR-13)
     - -
     - 577 outputs at 612.0 ps, ``hdr_ready`` at 590.0 ps, ``func`` and ``shift``
     - ``make eco-sdc-check``
   * - Port control 530 ps in; ring 3.2 ns
     - pass
     - pass
     - ``signoff`` slack
   * - Core clock insertion at most 350 ps, skew at most 80 ps
     - SS 322.8 and 49.7 ps; FF 212.2 and 43.7 ps
     - SS 323.3 and 47.8 ps; FF 215.0 and 45.4 ps
     - ``make clock-check``, flop and SRAM clock pins, extracted
   * - Clock slew at most 60 ps; port registers within 58.8 ps of the mean
     - 39.2 ps; 28.5 ps
     - 40.6 ps; 28.5 ps
     - ``signoff`` clocks
   * - ECO: no clock, register, logic or outline change; at most 4,000 cells added or moved
     - -
     - 0 changes to ports, logic, clock tree and outline; 75 added or moved (113 resized, 0 removed); 23 macros in the base's places
     - ``signoff`` frozen and goals; ``make macro-check``
   * - SLVT at most 32% of cells
     - 5.0%
     - 5.2%
     - ``scripts/slvt_share.py``
   * - Outline fixed at RTL freeze, die at most 61,300 um2
     - die 209.9 x 291.6 um, 61,206 um2; core 205.6 x 287.3 um; 57.6% used
     - the same
     - ``signoff`` goals; ``scripts/utilisation.py``
   * - Header bus: base east edge, southern half; ECO south edge, eastern two thirds, same order
     - pass
     - pass, order counterclockwise as the base, other pins unchanged
     - ``make pin-order``; ``make check-floorplan``
   * - Scan: 16 chains, each flushed
     - 16 chains pass
     - 16 chains pass, equal to the base's flop by flop
     - ``make scan-flush``
   * - Signals M1 to M7, power M8 and M9
     - 0 violations, no signal above M7, 843.9 mm of wire
     - 0 violations, 878.1 mm
     - ``signoff`` routing
   * - DRC and LVS
     - 0 markers beyond the 15 rules that stock blocks break, on 126 of 630 windows; LVS pass
     - the same
     - ``signoff`` drc, lvs
   * - Static IR drop at most 3% per rail
     - VDD 2.30%, VSS 2.47% at TT
     - VDD 2.30%, VSS 2.47%
     - ``signoff`` ir (SRAM power as the requirements give it)
   * - Power (no limit)
     - 138.7 mW at TT on the workload, an estimate: 119.4 mW of it the SRAMs' own Liberty view
     - 138.8 mW
     - ``signoff`` power
   * - One frame decision per cycle, 1,024 streams
     - 1,000 decisions per 1,000 cycles
     - the same RTL
     - bench ``workload``, ``signoff`` goals
   * - No spill past three slots
     - 0 overflows
     - the same RTL
     - bench ``workload``, ``signoff`` goals
   * - About 50,000 instances, 23 SRAMs (planned size corrected to about 77,000 synthesised cells)
     - not met: 77,248 cells after synthesis; 91,914 placed and routed plus 8,168 taps
     - the same count
     - ``signoff`` size; ``scripts/instance_count.py``
   * - Coverage 90% of lines and branches
     - 99.7% of lines, 99.2% of branches
     - the same
     - ``signoff`` coverage
   * - Mutants 26 of 30, 14 of 20
     - 29 of 30 and 16 of 20
     - 29 of 30 and 16 of 20
     - ``signoff`` mutants
   * - Hand-off views of each revision, each fit for use
     - written; pins agree; models within 2.0 ps of the block timed without the CRPR credit, up to 19.1 ps off with it (open)
     - written; pins agree; 2.1 ps without the credit, up to 20.0 ps with it (open)
     - ``make handoff``, ``make check-views``

Open at this release
--------------------

* The timing models meet the 5 ps asked of them against the block timed
  without the CRPR credit, not against the block's own timing with it
  (outputs up to 20 ps pessimistic); ``set_max_delay`` bounds are not
  compared (integration notes, View checks; design review, Found while
  building).
* Five counter mutants survive (runs, Mutant check).
* The instance count is corrected, not met; the decision rate is 996 to 998
  per 1,000 cycles at offered loads of 1.00 to 1.01 (runs, NUM_MOD trial
  synthesis; runs, Line rate).

State as the README gave it
---------------------------

Moved here from the README when release 1.2 began on main.

Release 1.0, commit a34c66c, stands as released: from a clean checkout,
``make signoff SIGNOFF_FLAGS=--release`` ended with ``SIGNOFF PASS
pipit_ssm: 29 passed`` and ``SIGNOFF PASS pipit_ssm_eco: 30 passed``, 16 of
16 own checks and both revisions' views in 59.6 minutes (above). It was
checked again at 111825b (``SIGNOFF PASS pipit_ssm: 29 passed``). It is the
release with the line-rate defect: 996 decisions per 1,000 cycles at an
offered load of exactly one decision a slot with every stream active (runs,
Line rate), which release 1.1 fixes. ``make release-rebuild
RELEASE=a34c66c`` rebuilds it from its commit; its two layouts were also
rebuilt and signed off again, ``SIGNOFF PASS`` on ``pipit_ssm`` (29) and
``pipit_ssm_eco`` (30), within release 1.1's rebuild from 22baf87 (runs,
Release 1.1: Rebuilt from its commit).

Pictures
   The README showed both revisions routed, side by side:
   ``doc/figures/layout_f4.png``, the base revision F4 with the header bus on
   the east edge, and ``doc/figures/layout_e1.png``, the ECO revision E1
   with it on the south edge, both as committed at this release (``make
   figures`` wrote them as ``layout.png`` and ``layout_eco.png``, which now
   hold release 1.2's F5 and E5). The pictures show the routed die without the supply grid,
   and name no instance, since the drawing can fit only some names. The
   north band holds the configuration memories CFG0-3 and six two-high
   stacks of register files (stream state ST0-7, calendar CAL0-3); the
   middle band the descriptor and template memories DSC0-1 and TPL0-3; the
   list memory LST stands alone in the south-west corner; the grey box in
   the south-east corner is the output stage's fence (plan, Floorplan).
