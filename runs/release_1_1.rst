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

Since release 1.2 the lock holds the 950 MHz grade's limits and release 1.1's
bench, so a rebuild compares the release's tree with the lock as it stood at
the release: ``make release-tree`` (called by ``release-rebuild`` and
``release-check``) makes that lock from the tree's own copies of every locked
file it has (``scripts/release_lock.py``), and links the rest of the
checkout's surroundings as before. ``make release-check RELEASE=22baf87`` at
commit 57527ff: the lock made from the tree held 9 files (the grade's limits
file, which the tree lacks, left out); the tree's ``signoff lock`` printed
``LOCK PASS`` (0 of 9 locked files missing or changed), and its ``signoff run
signoff/pipit_ssm.toml --only lock,design,bench`` passed lock (2 of 2), design (14 of
14) and bench (16 of 16; decisions 1,000 per 1,000 cycles, 0 spill overflows),
``SIGNOFF PARTIAL`` as a run with ``--only`` ends. The whole rebuild below was
not run again.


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

* The credit path has the least setup slack, +27.9 ps at SS (below, Open
  items as the README listed them); 38 bits of the CRC's ``partial``
  register (32 to 63, 70, 73 to 75, 77 and 82) are rebuilt in the 1.1
  structure for the sign-off's equivalence.
* The timing models meet the 5 ps asked of them against the block timed
  without the CRPR credit, not against the block's own timing with it
  (outputs up to 29.2 ps pessimistic, on ``scan_out``).
* Five counter mutants survive (runs, Mutant check); the instance count is
  corrected, not met; the decision rate falls to about 900 per 1,000 cycles
  where several due visits share slots (below; runs, Line rate; design
  review, R3-2).
* Release 1.2 addresses the first item, the credit path and the rebuilt
  CRC, with a new layout of release 1.1's function in place of the
  functional ECO (runs, Release 1.2); the others stay open in the README.

State at this release, as the README gave it
--------------------------------------------

Moved here from the README when release 1.2 began on main. Figures are from
the runs that each row or paragraph names; the release run itself is above.

Status
   Release 1.1, commit 22baf87, is signed off, and release 1.0 (commit
   a34c66c) stands, with the line-rate defect. From a clean checkout with an
   empty ``build/``, one ``make signoff SIGNOFF_FLAGS=--release`` built all
   four layouts and ended with ``SIGNOFF PASS`` on ``pipit_ssm_rate`` (30
   passed) and ``pipit_ssm_eco_rate`` (30 passed), and on release 1.0's
   ``pipit_ssm`` (29 passed) and ``pipit_ssm_eco`` (30 passed), each with its
   ``record`` check; every own check on the four layouts and the 1.1 views
   passed; 145.9 minutes. At an offered load of exactly one decision a slot
   with every stream active, release 1.0 makes 996 decisions per 1,000 cycles
   (runs, Line rate). Release 1.1 fixes the wheel scan's read condition (plan,
   Release 1.1) as a patch, ``eco/rate.patch``, that make applied to a copy of
   the released sources; ``rtl/``, ``tb/`` and ``model/`` stayed as released.
   Its layouts are a functional ECO of F4's routed database (F4R, the fixed
   base) and release 1.0's pin ECO run again on it (E1R, the fixed ECO
   revision). Figures of release 1.1 come from the layouts of commit 33976b4
   (runs, Release 1.1 layouts) and the sign-off runs named in each row.

RTL freeze
   The RTL (``rtl/``) was frozen at commit e6adce6; release 1.1's change was
   the patch ``eco/rate.patch``. The pin ECO revisions change no logic. From
   release 1.2 on, main's ``rtl/``, ``tb/`` and ``model/`` carry release
   1.1's function directly, and the patch, its ECO stages and release 1.0's
   layout stages have left main's make file: this release is rebuilt from
   its commit (below, Rebuilt from its commit).

The picture ``doc/figures/layout_rate.png`` (``make figures`` at this
release) shows the fixed base F4R and marks the cells that the functional ECO
added in white: one group at the wheel scan and the occupancy array in the
north, one at the header unit's CRC in the south.

Items of the release
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Release 1.1 item
     - State
     - From
   * - Line-rate run (bench ``line_rate``, full-line phase): fails on release 1.0
     - done: 996 per 1,000 (load 1.00: 20,400 decisions in 20,480 cycles; 1.01: 20,469), stream 0 ten visits short
     - ``make line-rate-1.0`` at 111825b
   * - The same run on the 1.1 copy
     - done: 1,000 at loads 1.00 and 1.01, every stream within one visit at 1.00 and after two header-bus holds, 0 overflows
     - ``make mutants-rate`` on the patch of 33976b4 (the patch of 111825b)
   * - Bench, coverage and mutants on the 1.1 copy
     - 12 of 12 runs pass; 99.7% of lines and 99.2% of branches; mutants 29 of 30 and 16 of 20 (bars 85% and 70%); the survivors are the event-counter mutants of the open items
     - ``make mutants-rate`` on the patch of 33976b4
   * - Plan review of the fix
     - done: seven findings (design review, R3-1 to R3-7); two fixed in the patch, one left open (R3-2)
     - design review, Release 1.1
   * - Functional ECO of F4 (F4R) and the pin ECO on it (E1R)
     - built by ``make rate-layout`` and ``make rate-eco-revision``: 64 key points changed in logic and 38 CRC key points rebuilt in the 1.1 structure for the sign-off's equivalence; no register added or removed; F4R 1,187 cells added, 751 removed, 2,239 resized, 385 moved (added + moved 1,572, at most 2,000); setup +7.7 ps at SS, hold +9.6 ps at FF in the flow's report; E1R 75 moved and 113 resized, as E1
     - stage reports of 33976b4 (runs, Release 1.1 layouts)
   * - Own checks on F4R and E1R
     - 17 of 17 pass: four-state reset; scan flush, 16 chains equal to F4's (F4R) and to F4R's (E1R) flop by flop; clock SS 323.2 / 50.1 ps and FF 212.2 / 43.7 ps (F4R), SS 323.2 / 47.9 ps and FF 214.7 / 45.2 ps (E1R); pin order; macros in F4's places; SLVT 7.5% and 7.6%; utilisation 57.7%; 92,350 instances; floorplan and scan targets; E1R's budgets 612.0 / 590.0 ps in both modes
     - ``make own-checks-rate`` on the layouts of 33976b4, 13.4 minutes
   * - Sign-off of ``signoff/pipit_ssm_rate.toml`` (F4R)
     - ``SIGNOFF PASS pipit_ssm_rate: 29 passed`` (record not applicable while recording): ``equiv`` proves all 20,780 registers, 611 outputs and 3,281 macro inputs against the 1.1 synthesis; ``frozen``: 0 changes to ports, pins, pin order, outline and clock tree against F4; 1,572 cells added or moved (at most 2,000), 2,239 resized, 751 removed; setup +27.9 ps at SS (``address_slot`` to ``lag``, the credit path), hold +9.1 ps at FF, header outputs +398.3 ps at SS; line rate 1,000; IR 2.30% / 2.47%; 138.8 mW (runs, Release 1.1 layouts)
     - ``signoff run signoff/pipit_ssm_rate.toml --record`` at 33976b4, 79.2 minutes at ``-j 4`` beside E1R's run
   * - Sign-off of ``signoff/pipit_ssm_eco_rate.toml`` (E1R)
     - ``SIGNOFF PASS pipit_ssm_eco_rate: 29 passed`` (record not applicable while recording): setup +27.9 ps at SS (``address_slot`` to ``lag``, the credit path), hold +8.9 ps at FF, header outputs +215.8 ps at SS; frozen: 0 changes to ports, logic, clock tree and outline; 75 cells added or moved; IR 2.30% / 2.47%; 138.8 mW
     - ``signoff run signoff/pipit_ssm_eco_rate.toml --record`` at 33976b4, 63.6 minutes at ``-j 5``
   * - Hand-off views of F4R and E1R
     - written and checked: pins agree (688 abstract pins, 686 ports, 688 pin order rows); models within 2.0 ps (F4R) and 2.7 ps (E1R) of the block timed without the CRPR credit, up to 29.2 ps off with it (``scan_out``; open, as in 1.0)
     - ``make handoff-rate check-views-rate handoff-eco-rate check-views-eco-rate`` at 33976b4
   * - Release 1.1 run from a clean checkout
     - done: every step passed, the four sign-offs with ``SIGNOFF PASS`` and every ``record`` check within 2%; 145.9 minutes. A first start at cf8349f was stopped after its fixed-base sign-off step failed at once: two lanes' makes raced on one stamp's temporary file, mended at 22baf87
     - ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`` on a clean clone of 22baf87 (above)

Target figures
~~~~~~~~~~~~~~

Targets of the specification on release 1.1's two layouts. Release 1.0's
figures, F4 and E1, stay in its record (runs, Release 1.0); release 1.0 is
the release with the line-rate defect.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Fixed base, F4R
     - Fixed ECO revision, E1R
     - From
   * - Core clock 850 MHz at SS, 0.63 V, 100 C, OCV 5%
     - setup slack +27.9 ps
     - +27.9 ps
     - ``signoff`` slack, record runs at 33976b4
   * - Hold with 8 ps uncertainty
     - +9.1 ps at FF, +23.8 ps at SS (scan inputs)
     - +8.9 ps at FF, +23.8 ps at SS
     - ``signoff`` slack
   * - Ring 125 MHz asynchronous; scan shift 100 MHz
     - 36 of 36 slack items in ``func`` and ``shift``
     - 36 of 36
     - ``signoff`` slack
   * - Header budgets: base 470 ps out and in; ECO 612 ps out, 590 ps in
     - worst output +398.3 ps at SS; ``hdr_ready`` +254.3 ps
     - worst output +215.8 ps at SS; ``hdr_ready`` +129.9 ps at SS, on a clock-gate enable
     - ``signoff`` slack; ``hdr_ready``: block timing of ``make check-views-rate``, ``check-views-eco-rate``
   * - ECO budgets held in both modes (DR-13)
     - -
     - 577 outputs at 612.0 ps, ``hdr_ready`` at 590.0 ps, ``func`` and ``shift``
     - ``make own-checks-rate``
   * - Port control 530 ps in; ring 3.2 ns
     - pass
     - pass
     - ``signoff`` slack
   * - Core clock insertion at most 350 ps, skew at most 80 ps
     - SS 323.2 and 50.1 ps; FF 212.2 and 43.7 ps
     - SS 323.2 and 47.9 ps; FF 214.7 and 45.2 ps
     - ``make own-checks-rate``, flop and SRAM clock pins, extracted
   * - Clock slew at most 60 ps; port registers within 58.8 ps of the mean
     - 39.2 ps; 28.6 ps
     - 40.0 ps; 28.3 ps
     - ``signoff`` clocks
   * - Functional ECO: F4's ports, pins, outline, clock tree and macros kept; at most 2,000 cells added or moved
     - 0 changes to ports, pins, pin order, outline and clock tree; 1,572 added or moved (2,239 resized, 751 removed); 23 macros in F4's places
     - -
     - ``signoff`` frozen and goals; ``make own-checks-rate``
   * - Pin ECO: no clock, register, logic or outline change; at most 4,000 cells added or moved
     - -
     - 0 changes to ports, logic, clock tree and outline against F4R; 75 added or moved (113 resized, 0 removed); macros in F4R's places
     - ``signoff`` frozen and goals; ``make own-checks-rate``
   * - SLVT at most 32% of cells
     - 7.5%
     - 7.6%
     - ``scripts/slvt_share.py``
   * - Outline fixed at RTL freeze, die at most 61,300 um2
     - die 209.9 x 291.6 um, 61,206 um2; 57.7% used
     - the same
     - ``signoff`` goals; ``scripts/utilisation.py``
   * - Header bus: base east edge, southern half; ECO south edge, eastern two thirds, same order
     - pass
     - pass, order counterclockwise as the base, other pins unchanged
     - ``make pin-order``
   * - Scan: 16 chains, each flushed
     - 16 chains pass, equal to F4's flop by flop
     - 16 chains pass, equal to F4R's
     - ``make scan-flush``
   * - Signals M1 to M7, power M8 and M9
     - 0 violations, no signal above M7, 853.1 mm of wire
     - 0 violations, 887.4 mm
     - ``signoff`` routing
   * - DRC and LVS
     - 0 markers beyond the 15 rules that stock blocks break, on 126 of 630 windows; LVS pass
     - the same
     - ``signoff`` drc, lvs
   * - Static IR drop at most 3% per rail
     - VDD 2.30%, VSS 2.47% at TT
     - the same
     - ``signoff`` ir (SRAM power as the requirements give it)
   * - Power (no limit)
     - 138.8 mW at TT on the workload, an estimate (the SRAMs' own Liberty view most of it)
     - 138.8 mW
     - ``signoff`` power
   * - One frame decision per cycle, 1,024 streams
     - 1,000 decisions per 1,000 cycles on the workload, and 1,000 at exactly line rate (loads 1.00 and 1.01) with spread places; not met where due visits gather: 904 (open)
     - the same RTL
     - bench ``workload`` and ``line_rate``, ``signoff`` goals; ``make line-rate-1.1`` at 78ef8db
   * - No spill past three slots
     - 0 overflows
     - the same RTL
     - bench ``workload``, ``signoff`` goals
   * - About 50,000 instances, 23 SRAMs (planned size corrected to about 77,000 synthesised cells)
     - not met: 77,673 cells after the 1.1 synthesis; 92,350 placed and routed plus 8,168 taps
     - the same count
     - ``signoff`` size; ``scripts/instance_count.py``
   * - Coverage 90% of lines and branches
     - 99.7% of lines, 99.2% of branches
     - the same
     - ``signoff`` coverage
   * - Mutants 85% and 70% (26 of 30, 14 of 20)
     - 29 of 30 and 16 of 20
     - the same
     - ``signoff`` mutants
   * - Hand-off views of each revision, each fit for use
     - written; pins agree; models within 2.0 ps of the block timed without the CRPR credit, up to 29.2 ps off with it (open)
     - written; pins agree; 2.7 ps without the credit, up to 29.2 ps with it (open)
     - ``make handoff-rate``, ``make check-views-rate`` (and ``-eco-rate``)

Open items as the README listed them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first two are release 1.1's own, consequences of the functional ECO;
release 1.2's new layout of release 1.1's function addresses them. The others
stay open in the README.

* **The credit path has the least setup slack in 1.1**: +27.9 ps at SS from
  the wheel scan's address register through the occupancy's 512-way selection
  and the credit adder to the read decision (+75.8 ps in release 1.0). The
  functional ECO closed it by resizing 2,239 cells on the paths through the
  change; a registered form of the credits would add a second 512-way
  selection, which the 2,000-cell cap of the ECO does not allow (runs,
  Release 1.1 layouts).
* **The CRC is rebuilt in release 1.1's structure**: 38 bits of the CRC's
  ``partial`` register, whose RTL did not change, were rebuilt by the
  functional ECO (883 of its 1,091 planned cells) because the 1.1 synthesis
  groups their XOR trees otherwise and the sign-off's equivalence proof
  cannot match the two at its effort. One more bit (``partial[93]``) is proved
  only at that effort by the stage's own check; the sign-off proved all.
* **Timing models against the block's own timing.** The models agree with
  the block within 2.1 ps (release 1.0) and 2.7 ps (release 1.1) on every
  clocked port path once the block's credit for the clock path an output's
  register shares with its budget's reference register (CRPR) is left out,
  which no timing model can carry. Against the block's own timing with that
  credit, outputs read up to 20 ps (1.0) and 29.2 ps (1.1, ``scan_out``) less
  slack through the models: the 5 ps asked of the view check is not met there.
  Paths bounded by ``set_max_delay -ignore_clock_latency`` (the reset, and the
  scan pins across clocks) cannot be expressed in a model and are not
  compared (integration notes, View checks).
* **Hold at FF has 8.9 to 9.1 ps to spare** in every revision, on a scan
  input. The SRAM pins' 15 ps margin rests on their typical-only timing view.
* **The instance count is far above the requirements' 50,000.** The planned
  size is corrected, not met: trial synthesis of the frozen RTL gives 77,271
  instances at ``NUM_MOD`` 3 (77,248 cells and 23 SRAMs), the value nearest
  the estimate, and 78,499 to 82,363 at 4 to 6 (runs, NUM_MOD trial
  synthesis). The scheduler's flop arrays (2,048 occupancy bits, 5,120
  displacement bits) and the 512-bit header registers set the count. The
  design is neither padded nor cut.
* **Line rate with due visits gathered in slots (a listed miss).** In full in
  runs, Line rate: The open item.
* **Five mutants survive every run**, all in the 48-bit event counters. Four
  show only after 2^24 counted events and one after 2^32. A counter cannot be
  preset over the ring, the sign-off forbids a bench that reaches inside the
  design, and counting that far takes at least 128 s of simulation in the
  bench (about 31 minutes a mutant in the mutant build), against a bench
  that must stay under 40 s (runs, Mutant check). The displacement mutants
  are caught because the ``crowded`` run uses the streams that this draw
  breaks; a draw that breaks another stream's write is caught only if that
  stream spills in a run that checks its visits exactly.
* **Power is an estimate.** 138.7 mW at TT on the workload, of which 119.4 mW
  is the SRAMs' own Liberty view. Static IR uses the requirements' figures
  for each SRAM (2.0 mW for a 256x128 and 1.2 mW for a 128x64, accessed every
  cycle) instead.
* The mutant check's limits of the Yosys reading are in runs, Mutant check:
  Limits of the check's build.

Commands at this release
~~~~~~~~~~~~~~~~~~~~~~~~

The README's build commands as they stood at commit 77cea42, the last
before release 1.2 began on main. Those that build, check or sign off
releases 1.1 and 1.0 are in the tree of 22baf87, which ``make
release-rebuild RELEASE=22baf87`` extracts under
``build/release/22baf87/tree`` and signs off; the line-rate targets came
after the release (runs, Line rate). These have left main: ``rate-src``,
``rate-synth``, ``rate-layout``, ``rate-eco-revision``,
``own-checks-rate``, ``handoff-rate-all``, ``check-views-rate-all``,
``line-rate-1.0``, ``bench-rate``, ``mutants-rate`` and ``signoff-1.0``.
``line-rate-1.1`` is now main's ``line-rate-gathered``, a name that the
probe of commit c155753 bore before (runs, Line rate: Target names).

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ci``
     - The test command: the bench with coverage and mutants through ``signoff`` on release 1.1's copy, then release 2.0's line-rate run on release 1.1 (which must fail), beside the bench on the released sources, synthesis, layout through placement, equivalence of the placed netlist with the RTL, the early constraint check, the own checks and their self-test
   * - ``make bench``
     - The testbench runs through ``signoff``
   * - ``make synth``, ``make place``, ``make cts``, ``make route``, ``make final``
     - The base's flow stage by stage; each stage is redone only when its inputs' content changes
   * - ``make eco-revision``
     - The ECO revision, as scripted stages on a copy of the base's routed database
   * - ``make rate-src``, ``make rate-synth``
     - Release 1.1's sources: the released ``rtl/``, ``tb/`` and ``model/`` copied under ``build/rate/src`` with ``eco/rate.patch`` applied, the copy's design file, and its synthesis
   * - ``make rate-layout``, ``make rate-eco-revision``
     - Release 1.1's fixed base F4R, a functional ECO on a copy of F4's routed database, and release 1.0's pin ECO stages run on it (E1R)
   * - ``make own-checks-rate``, ``make handoff-rate-all``, ``make check-views-rate-all``
     - The own checks, and the hand-off views with their checks, of both 1.1 layouts
   * - ``make line-rate-1.0``
     - The release 1.1 bench's line-rate run on the released RTL; passes only if that run fails below 1,000 decisions per 1,000 cycles
   * - ``make line-rate-gathered``
     - The line-rate run with the slow streams' places drawn at random, on release 1.1 and 1.0: a listed miss, failing while either falls short of 1,000 (open items)
   * - ``make line-rate-1.1``
     - Release 2.0's line-rate run (release 1.1's bench with ``tests/line_rate/line_rate_places.patch``) on release 1.1; passes only if that run fails below 1,000
   * - ``make line-rate-variants``, ``make line-rate-variant-areas``
     - The same run on each cycle-exact variant of release 1.1's scheduler (``scripts/scan_variant.py``), tabulated in ``build/line_rate/variants.txt``, and each variant's trial synthesis against release 1.0's, in ``build/line_rate/areas.txt``
   * - ``make line-rate-gap16``
     - The same run with its half-line stream at burst 8 and gap 16 (``tests/probes/line_rate_gap16.patch``) on seven of the variants, in ``build/line_rate/gap16.txt``
   * - ``make release-rebuild RELEASE=<commit>``
     - A past release rebuilt from its commit's tree under ``build/release/<commit>``, with that tree's own ``make signoff SIGNOFF_FLAGS=--release``
   * - ``make bench-rate``, ``make mutants-rate``
     - The bench, and the bench with coverage and mutants, on release 1.1's copy
   * - ``make signoff``
     - The four layouts to GDS (release 1.0's base and ECO revision, release 1.1's fixed base and fixed ECO revision); then ``signoff`` on release 1.0's two configurations and, in a lane beside it, on release 1.1's two, beside every own check on all four layouts and the 1.1 hand-off views with their checks; one verdict line a step. ``SIGNOFF_FLAGS=--release`` adds the release bars; ``make signoff-1.0`` runs release 1.0's part alone
   * - ``make own-checks``
     - The own checks of both revisions alone
   * - ``make handoff-all``, ``make check-views-all``
     - The hand-off views of both revisions under ``build/handoff``, and their checks
   * - ``make selftest``
     - Each own check shown failing on its bad input
   * - ``make figures``
     - The layout pictures and the congestion map of ``doc/figures``

``build/`` holds every result; none is committed.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``make ci`` (``.ci/run``) took 15.3 minutes on a clean clone at commit
785fb82 and 17.4 minutes at 89d606d (10 of 10 steps, with release 2.0's
line-rate run on release 1.1 after the mutant check); on the clean clone of
785fb82, ``make line-rate-variants line-rate-gap16`` and ``make
line-rate-variant-areas`` gave the recorded tables line for line (runs, Line
rate). Before that, 14.7 minutes at 2d3a80b and 15.6 minutes at cf8349f (9 of
9 steps each), with the mutant check on release 1.1's copy as the longest
step beside the released bench and the layout steps; 16.7 minutes at 5a65c96
and 13.4 minutes at 4babcc6, before the released bench joined it. ``make
signoff`` from a clean checkout took 59.6 minutes in release 1.0's release
run, with ``SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` and two
configurations, and 145.9 minutes in release 1.1's, with ``SIGNOFF_JOBS=5``
and four.
