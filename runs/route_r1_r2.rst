Routing R1, R2 and F1
=====================

R1: detailed route on the ``NUM_MOD`` 4 layout, taps without a halo. The
router stopped after six rounds with 6,633 violations left: 2,055 M1 and
2,055 M2 shorts where the followpin rails of rows cut at a macro's side ran
into the macro's obstruction, and about 2,000 on M4 and M5 at two register
file pin faces. Fix: rows end 1.08 um short of each macro side
(``tapcell -halo_width_x``).

R2: the rail shorts were gone; 1,369 violations were left and the count no
longer fell: 916 at the east face of ST0 and ST1 and 245 at CAL0 and CAL1.
Each register-file pin is 0.024 um deep at the macro edge. An M5 track ran
through the pin, so the router dropped a via onto it, and the via's M4
enclosure reached into the macro's M4 obstruction and supply pins. Spreading
routes off track (1,371 left) and via-in-pin on M4 (1,371 left) did not help.
Fix: an M5 obstruction over each macro's pin column.

F1: with that obstruction, detailed routing finished with 0 violations after
six rounds (64 s). Global routing used layer adjustments of 0.2, 0.2, 0.1,
0.1, 0.1 and 0.05 on M2 to M7, chosen from the congestion map: larger
adjustments left one to five global-route cells over capacity. After a
repair, a full reroute (5 s) replaced the incremental one, which had left two
cells over. The congestion map of that routing, as last drawn for F3 and F4, is
``doc/figures/congestion_f4.png`` (``doc/figures/congestion.png`` now holds
F5's).

.. list-table::
   :header-rows: 1

   * - Run
     - Violations after detailed route
     - Cause
   * - R1
     - 6,633
     - rails into macro obstructions; register-file pin faces
   * - R2
     - 1,369
     - vias on register-file pins reaching the macro's M4 obstruction
   * - F1
     - 0
     -
