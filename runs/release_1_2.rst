Release 1.2: the 950 MHz grade, F5 and E5
==========================================

Release 1.2 is release 1.1's function laid out anew at ``clk`` 1.0526 ns
(plan, Release 1.2; the trials that decided it: runs, Release 1.2 trials). The
base F5 and the ECO revision E5 are one database each, signed off against the
requirements' limits at 850 MHz (``signoff/pipit_ssm.toml``,
``signoff/pipit_ssm_eco.toml``) and against the grade's at 950 MHz
(``signoff/pipit_ssm_950.toml``, ``signoff/pipit_ssm_950_eco.toml``).

``rtl/`` is frozen for release 1.2 at commit 09a4fad (release 1.1's function
merged; unchanged since). The layouts below were first built from commit
1b63896 by ``make layouts`` (eight threads); later commits changed documents,
probes, run records and the figures' make rule only, and the layout flow
rebuilds the same F5 byte for byte (its routed DEF equals the grid trial's).
Built again from commit aa58b26 on another host, F5's flow figures came out
the same to the picosecond (setup +46.33 ps, hold +9.63 ps, pin trial +30.17
ps), and the E5 sign-offs below were run on that build.

Layouts
-------

F5: 94,154 instances (taps included, fill left out) with 23 SRAMs, 58.2%
utilisation, standard-cell area 15,314 um2, SLVT 2.6% of cells; 16 scan
chains of 404 to 1,357 flops; global route without overflow and detailed
route without violations; clock insertion at SS 310.5 ps and skew 42.0 ps, at
FF 194.6 ps and 30.9 ps (``make own-clock-check-base``). The pin trial on its
tree: ``hdr_ready`` +30.2 ps at 590 ps (at least 20). Flow timing, routed and
repaired: setup +46.3 ps at SS, hold at FF met.

E5 (the pin ECO stages on F5's routed database): 3 cells added, 227 resized,
135 moved, 0 removed, no clock cell touched; flow timing +43.2 ps on
``hdr_ready`` at 590 ps and +53.3 ps on the header outputs at 612 ps.

F5's watched paths (``make watched-paths``, the flow's timer at SS with OCV,
1.0526 ns; ``hdr_ready`` against the base's 470 ps budget):

.. list-table:: F5, watched paths (ps)
   :header-rows: 1

   * - Stage
     - Calendar branch
     - Occupancy branch
     - E4 to E5
     - Checksum to output
     - ``hdr_ready`` (470 ps)
   * - Placed (ideal clocks)
     - +31.7
     - +43.9
     - +34.7
     - +75.8
     - +183.9
   * - Clock tree (propagated, placement wires)
     - +61.3
     - +58.9
     - +38.9
     - +59.2
     - +126.7
   * - Routed, repaired (extracted)
     - +78.5
     - +72.9
     - +85.5
     - +63.4
     - +157.6

The worst paths: the calendar branch from ``u_sched.u_cal2``'s
``rdata_out[4]`` into ``u_sched.u_ws.lag[8]``, the occupancy branch from
``u_sched.u_ws.address_slot[5]`` into the same flop, the E4 to E5 stage
``u_sched.u_ri.e4_stream[9]`` to ``e5_bits[10]``, the checksum unit's
``l4_partial[19]`` to ``u_hdr.u_out.hdr_data[354]``, and ``hdr_ready`` into
``clockgate$_797``'s enable. Sign-off reads the same routed layout at +50.5
ps worst (below), on the reinsertion's write data.

Sign-off runs, recorded
-----------------------

Each configuration was run once with ``--record`` on these layouts, two
side by side at ``-j 5`` (``make signoff-base SIGNOFF_FLAGS=--record``
beside ``make signoff-950 SIGNOFF_FLAGS=--record``, and the same for
``signoff-eco`` and ``signoff-950-eco``), and ``runs/signoff.csv`` holds
their figures. A recording run cannot take the release bars; the release run
from a clean checkout (below) compares with this record.

F5 at 850 MHz, from commit 1b63896's build, 58.5 minutes::

   SIGNOFF PASS pipit_ssm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_decisions_per_kcycle=1000 bench_spill_overflows=0 bench_line_rate_decisions_per_kcycle=1000
     synth_cells=79293 die_area_um2=61206 cell_area_um2=15314 power_mw=139.23 period_ns=1.176
     setup_slack_ns=0.17391 hold_slack_ns=0.009414

F5 at 950 MHz, the same build, 59.2 minutes::

   SIGNOFF PASS pipit_ssm_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_decisions_per_kcycle=1000 bench_spill_overflows=0 bench_line_rate_decisions_per_kcycle=1000
     synth_cells=79293 die_area_um2=61206 cell_area_um2=15314 power_mw=155.25 period_ns=1.0526
     setup_slack_ns=0.050513 hold_slack_ns=0.009414

Worst paths of F5, from the two reports:

* Setup at SS: ``u_sched.u_ri.e5_stored_partial[0]`` to
  ``u_sched.u_ri.st_wdata[7]`` (the reinsertion's stream-state write data),
  +173.9 ps at 850 MHz and +50.5 ps at 950 MHz; header outputs +376.4 ps and
  +253.0 ps (``hdr_desc[58]``); shift mode +465.1 ps and +372.5 ps
  (``scan_in[0]``).
* Hold at FF: +9.4 ps, ``u_hdr.u_out.skid_entry[621]`` to
  ``u_hdr.u_out.hdr_desc[29]``'s scan input, in both.
* Clocks: port-register spread 23.4 ps (at most 58.8 ps at 850 MHz and 52.6
  ps at 950), clock slew 37.9 ps at TT (at most 60).
* Static drop: VDD 1.44% and VSS 1.88% at 850 MHz, 1.61% and 2.10% at 950
  MHz (``u_cal2`` and ``u_cal3``), at most 3%.
* Equivalence with the synthesised netlist: 611 outputs, 20,780 registers
  and 3,281 macro inputs proved; coverage 99.7% of lines and 99.2% of
  branches; mutants 29 of 30 and 16 of 20; DRC 258 rules, LVS with 0 shorts
  and 0 of 98,813 nets open.

E5 at 850 MHz and at 950 MHz were recorded the same way from commit aa58b26's
build (``make signoff-eco`` beside ``make signoff-950-eco``, ``--record``),
91.3 and 93.2 minutes with a CI run and a release check on the same host::

   SIGNOFF PASS pipit_ssm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_decisions_per_kcycle=1000 bench_spill_overflows=0 bench_line_rate_decisions_per_kcycle=1000
     synth_cells=79293 die_area_um2=61206 cell_area_um2=15319 power_mw=139.28 period_ns=1.176
     setup_slack_ns=0.17391 hold_slack_ns=0.009403 eco_cells_added_or_moved=138 eco_cells_resized=227 eco_cells_removed=0

   SIGNOFF PASS pipit_ssm_950_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_decisions_per_kcycle=1000 bench_spill_overflows=0 bench_line_rate_decisions_per_kcycle=1000
     synth_cells=79293 die_area_um2=61206 cell_area_um2=15319 power_mw=155.3 period_ns=1.0526
     setup_slack_ns=0.050513 hold_slack_ns=0.009403 eco_cells_added_or_moved=138 eco_cells_resized=227 eco_cells_removed=0

Worst paths of E5, from the two reports:

* Setup at SS: the same internal path as F5's, +173.9 ps and +50.5 ps.
  Header outputs at 612 ps: +208.1 ps and +84.7 ps (``hdr_data[175]``).
  ``hdr_ready`` at 590 ps: +178.6 ps and +55.2 ps, into
  ``clockgate$_797``'s enable (DR-29 asked for 20 ps at the pin trial).
* Hold at FF: +9.4 ps, the same path as F5's; outputs +56.9 ps
  (``scan_out[8]``).
* ``frozen`` against F5: ports, logic, clock tree and outline with 0 changes;
  138 cells added or moved, 227 resized, 0 removed (at most 4,000).
* Clocks: port-register spread 22.9 ps at SS, clock slew 42.2 ps at TT.
* Static drop: VDD 1.44% and VSS 1.88% at 850 MHz, 1.61% and 2.10% at 950
  MHz, at ``u_cal2`` and ``u_cal3`` as in F5.
* Equivalence with the synthesised netlist: 611 outputs, 20,780 registers
  and 3,281 macro inputs proved; 23 macros with 0 differences; LVS 0 shorts
  and 0 of 98,816 nets open; DRC 258 rules.

Own checks and views
--------------------

Run by ``make signoff``'s third lane on the same layouts (21.5 minutes beside
the sign-offs); every one passed::

   own-xcheck             xcheck: PASS, 3 seeds
   own-scan-flush-base    scan flush: PASS, 16 chains of 404 to 1357 flops flushed, equal to the chain list
   own-clock-check-base   clock check: PASS, SS 310.5 ps insertion and 42.0 ps skew, FF 194.6 ps insertion and 30.9 ps skew (caps 350 and 80 ps)
   own-pin-order-base     pin order: PASS, 578 header pins: base 578 on the east edge from 4.128 to 143.840 um, 1.968 um inside the corner limits
   own-slvt-base          SLVT share: PASS: 2.6% of 94131 cells, at most 32%
   own-utilisation-base   utilisation: PASS: 58.2%
   own-instance-count-base instance count: PASS, 94154 instances (at most 100000), 23 SRAMs
   own-floorplan-base     floorplan check: PASS, outline, utilisation, macros, keep-outs, pins, layers, taps and scan chains
   own-scan-flush-eco     scan flush: PASS, 16 chains of 404 to 1357 flops flushed, equal to the chain list and the base's chains
   own-clock-check-eco    clock check: PASS, SS 310.5 ps insertion and 42.0 ps skew, FF 194.6 ps insertion and 30.9 ps skew (caps 350 and 80 ps)
   own-pin-order-eco      pin order: PASS, 578 header pins ... eco 578 on the south edge from 71.952 to 205.920 um, 1.818 um inside the corner limits, in one order counterclockwise, other pins unchanged
   own-macros-eco         macro check: PASS, 23 macros (11 fakeram_256x128, 12 fakeregfile_128x64) with the base's name, master, status, location and orientation
   own-budgets-eco        eco sdc check: PASS, func and shift: 577 header outputs at 612.0 ps and hdr_ready at 590.0 ps -max, from the mean clock arrival of clk
   own-budgets-eco-950    eco sdc check: PASS, func and shift: 577 header outputs at 612.0 ps and hdr_ready at 590.0 ps -max, from the mean clock arrival of clk
   own-slvt-eco           SLVT share: PASS: 2.8% of 94134 cells, at most 32%
   own-utilisation-eco    utilisation: PASS: 58.2%
   own-instance-count-eco instance count: PASS, 94157 instances (at most 100000), 23 SRAMs
   handoff-base           pin order: PASS, 578 header pins: base 578 on the east edge
   check-views-base       model timing: PASS, 4 cases, 72 clocked port group comparisons at 5 ps against the block timed without the CRPR credit: 0 over, largest -3.53 ps
   handoff-eco            pin order: PASS, 578 header pins: eco 578 on the south edge
   check-views-eco        model timing: PASS, 4 cases, 72 clocked port group comparisons at 5 ps against the block timed without the CRPR credit: 0 over, largest -3.53 ps

With the CRPR credit, which no timing model can carry (design review, Found
while building), the models read up to 28.9 ps (F5, header outputs) and 16.5
ps (E5) less slack than the block's own timing.

Release run
-----------

One ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
8828e31 with an empty ``build/``, from 14:39 UTC: synthesis, F5 and E5 built
from the sources (5.5 minutes), then three lanes side by side: F5 and then E5
at 850 MHz, F5 and then E5 at 950 MHz (``-j 5`` each), and the own checks
and both revisions' views. The run ended after 195 minutes with status 0 and
the line ``25 passed, 0 failed, 0 skipped in 189.5 min`` (the steps after
synthesis and layout); each sign-off compared its figures with ``runs/signoff.csv`` (``record``, within 2%).

F5 at 850 MHz, 91.5 minutes (``signoff run signoff/pipit_ssm.toml -j 5
--release``)::

   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       19 of 19 items passed
   figures: bench_decisions_per_kcycle=1000 bench_spill_overflows=0 bench_line_rate_decisions_per_kcycle=1000
     synth_cells=79293 die_area_um2=61206 cell_area_um2=15314 power_mw=139.23 period_ns=1.176
     setup_slack_ns=0.17391 hold_slack_ns=0.009414
   SIGNOFF PASS pipit_ssm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

F5 at 950 MHz, 92.4 minutes (``signoff/pipit_ssm_950.toml``)::

   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       19 of 19 items passed
   figures: bench_decisions_per_kcycle=1000 bench_spill_overflows=0 bench_line_rate_decisions_per_kcycle=1000
     synth_cells=79293 die_area_um2=61206 cell_area_um2=15314 power_mw=155.25 period_ns=1.0526
     setup_slack_ns=0.050513 hold_slack_ns=0.009414
   SIGNOFF PASS pipit_ssm_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

E5 at 850 MHz, 95.9 minutes (``signoff/pipit_ssm_eco.toml``)::

   PASS  lock         2 of 2 items passed
   PASS  frozen       4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       22 of 22 items passed
   figures: bench_decisions_per_kcycle=1000 bench_spill_overflows=0 bench_line_rate_decisions_per_kcycle=1000
     synth_cells=79293 die_area_um2=61206 cell_area_um2=15319 power_mw=139.28 period_ns=1.176
     setup_slack_ns=0.17391 hold_slack_ns=0.009403 eco_cells_added_or_moved=138 eco_cells_resized=227 eco_cells_removed=0
   SIGNOFF PASS pipit_ssm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

E5 at 950 MHz, 97.1 minutes (``signoff/pipit_ssm_950_eco.toml``)::

   PASS  lock         2 of 2 items passed
   PASS  frozen       4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       22 of 22 items passed
   figures: bench_decisions_per_kcycle=1000 bench_spill_overflows=0 bench_line_rate_decisions_per_kcycle=1000
     synth_cells=79293 die_area_um2=61206 cell_area_um2=15319 power_mw=155.3 period_ns=1.0526
     setup_slack_ns=0.050513 hold_slack_ns=0.009403 eco_cells_added_or_moved=138 eco_cells_resized=227 eco_cells_removed=0
   SIGNOFF PASS pipit_ssm_950_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Worst items of the release run: setup at SS +173.9 ps (850 MHz) and +50.5
ps (950 MHz) on ``u_sched.u_ri.e5_stored_partial[0]`` to
``u_sched.u_ri.st_wdata[7]`` in both revisions; hold at FF +9.4 ps
(``u_hdr.u_out.skid_entry[621]`` to ``hdr_desc[29]``'s scan input); F5's
header outputs +376.4 and +253.0 ps (``hdr_desc[58]``, 470 ps budget) and
``hdr_ready`` +293.0 and +169.6 ps; E5's header outputs +208.1 and +84.7 ps (``hdr_data[175]``, 612 ps budget) and ``hdr_ready`` +178.6 and +55.2 ps (590 ps budget); static drop VDD 1.44% and
VSS 1.88% at 850 MHz, 1.61% and 2.10% at 950 MHz; clock slew 37.9 ps (F5)
at TT; port-register spread 23.4 ps (F5).

The third lane, own checks and views, 30 minutes; every one passed, with the
same lines as in the section above (21 of 21)::

   own-xcheck              xcheck: PASS, 3 seeds
   own-scan-flush-base     scan flush: PASS, 16 chains of 404 to 1357 flops flushed, equal to the chain list
   own-clock-check-base    clock check: PASS, SS 310.5 ps insertion and 42.0 ps skew, FF 194.6 ps insertion and 30.9 ps skew (caps 350 and 80 ps)
   own-pin-order-base      pin order: PASS, 578 header pins: base 578 on the east edge from 4.128 to 143.840 um, 1.968 um inside the corner limits
   own-slvt-base           SLVT share: PASS: 2.6% of 94131 cells, at most 32%
   own-utilisation-base    utilisation: PASS: 58.2%
   own-instance-count-base instance count: PASS, 94154 instances (at most 100000), 23 SRAMs
   own-floorplan-base      floorplan check: PASS, outline, utilisation, macros, keep-outs, pins, layers, taps and scan chains
   own-scan-flush-eco      scan flush: PASS, 16 chains of 404 to 1357 flops flushed, equal to the chain list and the base's chains
   own-clock-check-eco     clock check: PASS, SS 310.5 ps insertion and 42.0 ps skew, FF 194.6 ps insertion and 30.9 ps skew (caps 350 and 80 ps)
   own-pin-order-eco       pin order: PASS, 578 header pins: base 578 on the east edge from 4.128 to 143.840 um, 1.968 um inside the corner limits; eco 578 on the south edge from 71.952 to 205.920 um, 1.818 um inside the corner limits, in one order counterclockwise, other pins unchanged
   own-macros-eco          macro check: PASS, 23 macros (11 fakeram_256x128, 12 fakeregfile_128x64) with the base's name, master, status, location and orientation
   own-budgets-eco         eco sdc check: PASS, func and shift: 577 header outputs at 612.0 ps and hdr_ready at 590.0 ps -max, from the mean clock arrival of clk
   own-budgets-eco-950     eco sdc check: PASS, func and shift: 577 header outputs at 612.0 ps and hdr_ready at 590.0 ps -max, from the mean clock arrival of clk
   own-slvt-eco            SLVT share: PASS: 2.8% of 94134 cells, at most 32%
   own-utilisation-eco     utilisation: PASS: 58.2%
   own-instance-count-eco  instance count: PASS, 94157 instances (at most 100000), 23 SRAMs
   handoff-base            pin order: PASS, 578 header pins: base 578 on the east edge from 4.128 to 143.840 um, 1.968 um inside the corner limits
   check-views-base        model timing: PASS, 4 cases, 72 clocked port group comparisons at 5 ps against the block timed without the CRPR credit: 0 over, largest -3.53 ps (base/func/ss scan_in ring_clk setup); 0 entries timed on one side only; 12 set_max_delay groups not compared
   handoff-eco             pin order: PASS, 578 header pins: eco 578 on the south edge from 71.952 to 205.920 um, 1.818 um inside the corner limits
   check-views-eco         model timing: PASS, 4 cases, 72 clocked port group comparisons at 5 ps against the block timed without the CRPR credit: 0 over, largest -3.53 ps (eco/func/ss scan_in ring_clk setup); 0 entries timed on one side only; 12 set_max_delay groups not compared
