Outline goal on F4
==================

The locked limits now hold the outline fixed at RTL freeze, as a goal
``die_area_um2`` of at most 61,300 um2, and their note on ``cells`` gives the
planned size as corrected after trial synthesis (about 77,000 synthesised
cells at ``NUM_MOD`` 3). Commit 19ed6dd brought the new locked file in.

The goal needs the placement check's figures and the bench's, so the run took
those groups with the lock and the goals:
``signoff run signoff/pipit_ssm.toml -j 4 --only lock,design,bench,placement,goals``
(its own ``--out``), at commit 19ed6dd, on F4 rebuilt by make from that
commit. Verdict lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 30 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_decisions_per_kcycle=1000 bench_spill_overflows=0 bench_cycles=1.0164e+05 die_area_um2=61206 core_area_um2=59058 cell_area_um2=14940
   SIGNOFF PARTIAL pipit_ssm (not signed off): 5 passed; not run: ...

The die is 209.9 x 291.6 um, 61,206 um2, under the goal's 61,300 um2. The ECO
revision keeps the same outline (the ``frozen`` check's ``outline`` item).

A first run with ``--only lock,goals`` alone ended in ``ERROR goals``: the
goals' figures come from the bench and placement checks, which it had left
out.
