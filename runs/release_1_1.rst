Release 1.1
===========

Commit 22baf87. From a clean clone of that commit, with an empty ``build/``,
an empty home and the locked limits beside it, one command::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5

synthesised the frozen RTL and the release 1.1 copy (the released sources with
``eco/rate.patch`` applied), laid out release 1.0's base (F4) and ECO
revision (E1), built release 1.1's fixed base (F4R) by the functional ECO on
a copy of F4's routed database and its fixed ECO revision (E1R) on a copy of
F4R's, then ran three lanes side by side: the sign-off command with the
release bars on F4 and then on E1; the same on F4R and then on E1R; and every
own check on the four layouts, then the 1.1 hand-off views with their checks.
It ended with every step passed in 145.9 minutes (8,755 s): the syntheses
and the four layouts about 13 minutes, then the lanes 132.8 minutes (41 of
41 steps passed). Sign-off steps: F4 64.7 minutes, then E1 60.6; F4R 68.0
minutes, then E1R 64.8; each pair ran side by side, five jobs each. The own
checks and the views took about 40 minutes beside them.

The layouts of this run equal those of the recorded runs: F4R's stage gave
1,187 cells added, 751 removed, 2,239 resized and 385 moved, setup +7.7 ps at
SS and hold +9.64 ps at FF in the flow's report, as at 33976b4, and every
``record`` check passed.

A first start of the same command at cf8349f was stopped: its fixed-base
sign-off step failed at once, when the two sign-off lanes' makes raced on one
stamp's temporary file. Each stamp check writes a file of its own since
22baf87.

Steps
-----

One verdict line a sign-off step, as ``make signoff`` printed them::

   signoff-base           passed in 64.7 min: SIGNOFF PASS pipit_ssm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-rate           passed in 68.0 min: SIGNOFF PASS pipit_ssm_rate: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-eco            passed in 60.6 min: SIGNOFF PASS pipit_ssm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-eco-rate       passed in 64.8 min: SIGNOFF PASS pipit_ssm_eco_rate: 30 passed; not applicable: antenna, rebuilt, levels, faults

Fixed base, F4R
---------------

``signoff run signoff/pipit_ssm_rate.toml -j 5 --release``::

   PASS  lock         1 of 1 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  structure    6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  frozen       5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed
   SIGNOFF PASS pipit_ssm_rate: 30 passed; not applicable: antenna, rebuilt, levels, faults

Fixed ECO revision, E1R
-----------------------

``signoff run signoff/pipit_ssm_eco_rate.toml -j 5 --release``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        16 of 16 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       11 of 11 items passed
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
   PASS  record       22 of 22 items passed
   SIGNOFF PASS pipit_ssm_eco_rate: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0's base, F4
----------------------

``signoff run signoff/pipit_ssm.toml -j 5 --release``::

   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  macros       11 of 11 items passed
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
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pipit_ssm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0's ECO revision, E1
------------------------------

``signoff run signoff/pipit_ssm_eco.toml -j 5 --release``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        16 of 16 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed
   SIGNOFF PASS pipit_ssm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks and views
--------------------

One verdict line a step, as ``make signoff`` printed them (release 1.0's two
layouts first, then release 1.1's two, then the 1.1 views)::

   own-xcheck             passed in 0.0 min: xcheck: PASS, 3 seeds
   own-scan-flush-base    passed in 2.9 min: scan flush: PASS, 16 chains of 404 to 1357 flops flushed, equal to the chain list
   own-clock-check-base   passed in 2.7 min: clock check: PASS, SS 322.8 ps insertion and 49.7 ps skew, FF 212.2 ps insertion and 43.7 ps skew (caps 350 and 80 ps)
   own-pin-order-base     passed in 0.0 min: pin order: PASS, 578 header pins: base 578 on the east edge from 4.128 to 143.840 um, 1.968 um inside the corner limits
   own-slvt-base          passed in 0.0 min: SLVT share: PASS: 5.0% of 91891 cells, at most 32%
   own-utilisation-base   passed in 0.0 min: utilisation: PASS: 57.6%
   own-instance-count-base passed in 0.0 min: instance count: PASS, 91914 instances (at most 100000), 23 SRAMs
   own-floorplan-base     passed in 0.1 min: floorplan check: PASS, outline, utilisation, macros, keep-outs, pins, layers, taps and scan chains
   own-scan-flush-eco     passed in 1.8 min: scan flush: PASS, 16 chains of 404 to 1357 flops flushed, equal to the chain list and the base's chains
   own-clock-check-eco    passed in 4.7 min: clock check: PASS, SS 323.3 ps insertion and 47.8 ps skew, FF 215.0 ps insertion and 45.4 ps skew (caps 350 and 80 ps)
   own-pin-order-eco      passed in 0.1 min: pin order: PASS, 578 header pins: base 578 on the east edge from 4.128 to 143.840 um, 1.968 um inside the corner limits; eco 578 on the south edge from 71.952 to 205.920 um, 1.818 um inside the corner limits, in one order counterclockwise, other pins unchanged
   own-macros-eco         passed in 0.1 min: macro check: PASS, 23 macros (11 fakeram_256x128, 12 fakeregfile_128x64) with the base's name, master, status, location and orientation
   own-budgets-eco        passed in 1.5 min: eco sdc check: PASS, func and shift: 577 header outputs at 612.0 ps and hdr_ready at 590.0 ps -max, from the mean clock arrival of clk
   own-slvt-eco           passed in 0.0 min: SLVT share: PASS: 5.2% of 91891 cells, at most 32%
   own-utilisation-eco    passed in 0.0 min: utilisation: PASS: 57.6%
   own-instance-count-eco passed in 0.1 min: instance count: PASS, 91914 instances (at most 100000), 23 SRAMs
   own-xcheck-rate        passed in 0.0 min: xcheck: PASS, 3 seeds
   own-scan-flush-rate    passed in 3.1 min: scan flush: PASS, 16 chains of 404 to 1357 flops flushed, equal to the chain list and the base's chains
   own-clock-check-rate   passed in 2.4 min: clock check: PASS, SS 323.2 ps insertion and 50.1 ps skew, FF 212.2 ps insertion and 43.7 ps skew (caps 350 and 80 ps)
   own-pin-order-rate     passed in 0.0 min: pin order: PASS, 578 header pins: base 578 on the east edge from 4.128 to 143.840 um, 1.968 um inside the corner limits
   own-macros-rate        passed in 0.0 min: macro check: PASS, 23 macros (11 fakeram_256x128, 12 fakeregfile_128x64) with the base's name, master, status, location and orientation
   own-slvt-rate          passed in 0.0 min: SLVT share: PASS: 7.5% of 92327 cells, at most 32%
   own-utilisation-rate   passed in 0.1 min: utilisation: PASS: 57.7%
   own-instance-count-rate passed in 0.1 min: instance count: PASS, 92350 instances (at most 100000), 23 SRAMs
   own-floorplan-rate     passed in 0.2 min: floorplan check: PASS, outline, utilisation, macros, keep-outs, pins, layers, taps and scan chains
   own-scan-flush-eco-rate passed in 1.9 min: scan flush: PASS, 16 chains of 404 to 1357 flops flushed, equal to the chain list and the base's chains
   own-clock-check-eco-rate passed in 2.5 min: clock check: PASS, SS 323.2 ps insertion and 47.9 ps skew, FF 214.7 ps insertion and 45.2 ps skew (caps 350 and 80 ps)
   own-pin-order-eco-rate passed in 0.1 min: pin order: PASS, 578 header pins: base 578 on the east edge from 4.128 to 143.840 um, 1.968 um inside the corner limits; eco 578 on the south edge from 71.952 to 205.920 um, 1.818 um inside the corner limits, in one order counterclockwise, other pins unchanged
   own-macros-eco-rate    passed in 0.1 min: macro check: PASS, 23 macros (11 fakeram_256x128, 12 fakeregfile_128x64) with the base's name, master, status, location and orientation
   own-budgets-eco-rate   passed in 1.9 min: eco sdc check: PASS, func and shift: 577 header outputs at 612.0 ps and hdr_ready at 590.0 ps -max, from the mean clock arrival of clk
   own-slvt-eco-rate      passed in 0.1 min: SLVT share: PASS: 7.6% of 92327 cells, at most 32%
   own-utilisation-eco-rate passed in 0.1 min: utilisation: PASS: 57.7%
   own-instance-count-eco-rate passed in 0.1 min: instance count: PASS, 92350 instances (at most 100000), 23 SRAMs
   handoff-rate           passed in 2.0 min: pin order: PASS, 578 header pins: base 578 on the east edge from 4.128 to 143.840 um, 1.968 um inside the corner limits
   check-views-rate       passed in 0.7 min: model timing: PASS, 4 cases, 72 clocked port group comparisons at 5 ps against the block timed without the CRPR credit: 0 over, largest -2.00 ps (rate/shift/ss scan_in ring_clk setup); 0 entries timed on one side only; 12 set_max_delay groups not compared
   handoff-eco-rate       passed in 1.3 min: pin order: PASS, 578 header pins: eco 578 on the south edge from 71.952 to 205.920 um, 1.818 um inside the corner limits
   check-views-eco-rate   passed in 0.5 min: model timing: PASS, 4 cases, 72 clocked port group comparisons at 5 ps against the block timed without the CRPR credit: 0 over, largest -2.67 ps (eco-rate/func/ss hdr_out clk hold); 0 entries timed on one side only; 12 set_max_delay groups not compared

Rebuilt from its commit
-----------------------

``make release-rebuild RELEASE=22baf87 RELEASE_JOBS=4`` at commit 7d78cf6's
make file extracted commit 22baf87's tree under ``build/release/22baf87/tree``
(``git archive``, an empty ``build/``), linked what lies beside the checkout
beside it, and ran that tree's own ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=4`` from an empty environment. It rebuilt all four layouts and
ended with exit 0 after 11,024 s (183.7 minutes; the steps' summary says 41
passed, 0 failed, 0 skipped in 171.4 minutes after the layouts), with other
work on the machine beside it. The steps, as the tree's make printed them:

.. code-block:: text

   own-xcheck             passed in 0.0 min: xcheck: PASS, 3 seeds
   own-scan-flush-base    passed in 1.7 min: scan flush: PASS, 16 chains of 404 to 1357 flops flushed, equal to the chain list
   own-clock-check-base   passed in 2.5 min: clock check: PASS, SS 322.8 ps insertion and 49.7 ps skew, FF 212.2 ps insertion and 43.7 ps skew (caps 350 and 80 ps)
   own-pin-order-base     passed in 0.0 min: pin order: PASS, 578 header pins: base 578 on the east edge from 4.128 to 143.840 um, 1.968 um inside the corner limits
   own-slvt-base          passed in 0.0 min: SLVT share: PASS: 5.0% of 91891 cells, at most 32%
   own-utilisation-base   passed in 0.1 min: utilisation: PASS: 57.6%
   own-instance-count-base passed in 0.0 min: instance count: PASS, 91914 instances (at most 100000), 23 SRAMs
   own-floorplan-base     passed in 0.1 min: floorplan check: PASS, outline, utilisation, macros, keep-outs, pins, layers, taps and scan chains
   own-scan-flush-eco     passed in 2.9 min: scan flush: PASS, 16 chains of 404 to 1357 flops flushed, equal to the chain list and the base's chains
   own-clock-check-eco    passed in 3.1 min: clock check: PASS, SS 323.3 ps insertion and 47.8 ps skew, FF 215.0 ps insertion and 45.4 ps skew (caps 350 and 80 ps)
   own-pin-order-eco      passed in 0.1 min: pin order: PASS, 578 header pins: base 578 on the east edge from 4.128 to 143.840 um, 1.968 um inside the corner limits; eco 578 on the south edge from 71.952 to 205.920 um, 1.818 um inside the corner limits, in one order counterclockwise, other pins unchanged
   own-macros-eco         passed in 0.0 min: macro check: PASS, 23 macros (11 fakeram_256x128, 12 fakeregfile_128x64) with the base's name, master, status, location and orientation
   own-budgets-eco        passed in 1.6 min: eco sdc check: PASS, func and shift: 577 header outputs at 612.0 ps and hdr_ready at 590.0 ps -max, from the mean clock arrival of clk
   own-slvt-eco           passed in 0.1 min: SLVT share: PASS: 5.2% of 91891 cells, at most 32%
   own-utilisation-eco    passed in 0.0 min: utilisation: PASS: 57.6%
   own-instance-count-eco passed in 0.0 min: instance count: PASS, 91914 instances (at most 100000), 23 SRAMs
   own-xcheck-rate        passed in 0.0 min: xcheck: PASS, 3 seeds
   own-scan-flush-rate    passed in 2.5 min: scan flush: PASS, 16 chains of 404 to 1357 flops flushed, equal to the chain list and the base's chains
   own-clock-check-rate   passed in 3.2 min: clock check: PASS, SS 323.2 ps insertion and 50.1 ps skew, FF 212.2 ps insertion and 43.7 ps skew (caps 350 and 80 ps)
   own-pin-order-rate     passed in 0.1 min: pin order: PASS, 578 header pins: base 578 on the east edge from 4.128 to 143.840 um, 1.968 um inside the corner limits
   own-macros-rate        passed in 0.1 min: macro check: PASS, 23 macros (11 fakeram_256x128, 12 fakeregfile_128x64) with the base's name, master, status, location and orientation
   own-slvt-rate          passed in 0.1 min: SLVT share: PASS: 7.5% of 92327 cells, at most 32%
   own-utilisation-rate   passed in 0.1 min: utilisation: PASS: 57.7%
   own-instance-count-rate passed in 0.1 min: instance count: PASS, 92350 instances (at most 100000), 23 SRAMs
   own-floorplan-rate     passed in 0.2 min: floorplan check: PASS, outline, utilisation, macros, keep-outs, pins, layers, taps and scan chains
   own-scan-flush-eco-rate passed in 2.7 min: scan flush: PASS, 16 chains of 404 to 1357 flops flushed, equal to the chain list and the base's chains
   own-clock-check-eco-rate passed in 4.2 min: clock check: PASS, SS 323.2 ps insertion and 47.9 ps skew, FF 214.7 ps insertion and 45.2 ps skew (caps 350 and 80 ps)
   own-pin-order-eco-rate passed in 0.1 min: pin order: PASS, 578 header pins: base 578 on the east edge from 4.128 to 143.840 um, 1.968 um inside the corner limits; eco 578 on the south edge from 71.952 to 205.920 um, 1.818 um inside the corner limits, in one order counterclockwise, other pins unchanged
   own-macros-eco-rate    passed in 0.1 min: macro check: PASS, 23 macros (11 fakeram_256x128, 12 fakeregfile_128x64) with the base's name, master, status, location and orientation
   own-budgets-eco-rate   passed in 2.0 min: eco sdc check: PASS, func and shift: 577 header outputs at 612.0 ps and hdr_ready at 590.0 ps -max, from the mean clock arrival of clk
   own-slvt-eco-rate      passed in 0.1 min: SLVT share: PASS: 7.6% of 92327 cells, at most 32%
   own-utilisation-eco-rate passed in 0.1 min: utilisation: PASS: 57.7%
   own-instance-count-eco-rate passed in 0.1 min: instance count: PASS, 92350 instances (at most 100000), 23 SRAMs
   handoff-rate           passed in 2.0 min: pin order: PASS, 578 header pins: base 578 on the east edge from 4.128 to 143.840 um, 1.968 um inside the corner limits
   check-views-rate       passed in 0.8 min: model timing: PASS, 4 cases, 72 clocked port group comparisons at 5 ps against the block timed without the CRPR credit: 0 over, largest -2.00 ps (rate/shift/ss scan_in ring_clk setup); 0 entries timed on one side only; 12 set_max_delay groups not compared
   handoff-eco-rate       passed in 1.5 min: pin order: PASS, 578 header pins: eco 578 on the south edge from 71.952 to 205.920 um, 1.818 um inside the corner limits
   check-views-eco-rate   passed in 0.6 min: model timing: PASS, 4 cases, 72 clocked port group comparisons at 5 ps against the block timed without the CRPR credit: 0 over, largest -2.67 ps (eco-rate/func/ss hdr_out clk hold); 0 entries timed on one side only; 12 set_max_delay groups not compared
   signoff-base           passed in 77.7 min: SIGNOFF PASS pipit_ssm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-rate           passed in 84.3 min: SIGNOFF PASS pipit_ssm_rate: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-eco            passed in 82.9 min: SIGNOFF PASS pipit_ssm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-eco-rate       passed in 87.1 min: SIGNOFF PASS pipit_ssm_eco_rate: 30 passed; not applicable: antenna, rebuilt, levels, faults

The four verdicts are those of the release run above: ``SIGNOFF PASS`` on
``pipit_ssm`` (29 passed) and ``pipit_ssm_eco`` (30) of release 1.0, and on
``pipit_ssm_rate`` and ``pipit_ssm_eco_rate`` (30 each) of release 1.1, every
``record`` check within 2%. Every own check and view check printed the same
figures as in the release run above, on all four layouts.

Open at this release
--------------------

* The credit path has the least setup slack, +27.9 ps at SS (README, open
  items); 38 bits of the CRC's ``partial`` register (32 to 63, 70, 73 to 75,
  77 and 82) are rebuilt in the 1.1 structure for the sign-off's equivalence.
* The timing models meet the 5 ps asked of them against the block timed
  without the CRPR credit, not against the block's own timing with it
  (outputs up to 29.2 ps pessimistic, on ``scan_out``).
* Five counter mutants survive (runs, Mutant check); the instance count is
  corrected, not met; the decision rate falls to about 900 per 1,000 cycles
  where several due visits share slots (README, open items; design review,
  R3-2).
