Pipit-SSM runs
==============

Each row is one run of the layout flow that decided something. Setup is at
SS (0.63 V, 100 C) and hold at FF, both with 5% OCV and the uncertainties of
the specification, as the flow's own report gives them; sign-off figures are
in each release's record (runs, Release 1.0; runs, Release 1.1; runs, Release
1.2; runs, Release 1.3; runs, Release 1.4). Rows T0, F5, E5, F6, E6, F7 and E7 are timed at 1.0526 ns, the
earlier ones at 1.176 ns. Instances
leave out fill cells and include taps. Cell area is the standard cells' area,
leaving out taps, fill and the SRAMs (18,820 um2), as
``scripts/utilisation.py`` reads it from the run's DEF.

The die is 209.9 x 291.6 um (61,206 um2; core 205.6 x 287.3 um) from F2 on,
and is kept by every later run and by the ECO revision. P1 and P2 had cores
of 207.4 x 289.4 um and 206.4 x 289.4 um.

The cell areas of P1, P2, F2 and F3 were measured on layouts rebuilt at each
row's commit, since the earlier runs' files were not kept. The rebuilds gave
the recorded instance counts and utilisation, except P2 (93,552 instances
against 93,593 recorded). F1's commit does not hold the scripts of its later
stages, so it cannot be rebuilt, and R1 and R2 stopped in detailed route.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Instances
     - Utilisation
     - Cell area (um2)
   * - P1
     - ``NUM_MOD`` 4, commit 1bc0bde
     - placement
     - -8.6
     - -8.6
     - not timed
     - not routed
     - not routed
     - 95,982
     - 56.0%
     - 14,551
   * - P2
     - ``NUM_MOD`` 3, commit 1bc0bde
     - placement
     - +8.2
     - 0
     - not timed
     - not routed
     - not routed
     - 93,593
     - 55.7%
     - 14,216
   * - R1
     - ``NUM_MOD`` 4
     - detailed route, stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 6,633
     - not recorded
     - not recorded
     - not recorded
   * - R2
     - ``NUM_MOD`` 3
     - detailed route, stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 1,369
     - not recorded
     - not recorded
     - not recorded
   * - F1
     - ``NUM_MOD`` 3, commit 2eb7b4f
     - final, GDS
     - +57.7
     - 0
     - +8.5
     - 0
     - 0
     - 99,435
     - 57.7%
     - not recorded
   * - F2
     - occupancy by slot, input port buffers, commit e6adce6
     - final, GDS
     - +79.2
     - 0
     - +7.9
     - 0
     - 0
     - 99,387
     - 57.6%
     - 14,930
   * - F3
     - port buffers kept, slew repair after hold repair, commit 05db1f9
     - final, GDS
     - +62.7
     - 0
     - +5.0
     - 0
     - 0
     - 99,465
     - 57.5%
     - 14,894
   * - F4
     - hold margin of 15 ps at SRAM pins, commit cdeb6c3
     - final, GDS
     - +62.7
     - 0
     - +9.6
     - 0
     - 0
     - 100,082
     - 57.6%
     - 14,940
   * - E1
     - ECO revision on F4's routed layout, commit d82d8bb
     - final, GDS
     - +61.6
     - 0
     - +9.4
     - 0
     - 0
     - 100,082
     - 57.6%
     - 14,941
   * - F4R
     - release 1.1's fixed base: functional ECO on F4's routed layout, commit 33976b4 (runs, Release 1.1 layouts)
     - final, GDS
     - +7.7
     - 0
     - +9.6
     - 0
     - 0
     - 100,518
     - 57.7%
     - 15,024
   * - E1R
     - release 1.1's fixed ECO revision: E1's stages on F4R, commit 33976b4
     - final, GDS
     - +7.7
     - 0
     - +9.3
     - 0
     - 0
     - 100,518
     - 57.7%
     - 15,026

   * - T0
     - release 1.2's trial 0: release 1.1's RTL merged, commit 09a4fad, at 1.0526 ns (runs, Release 1.2 trials)
     - final, GDS
     - +67.9
     - 0
     - +8.9
     - 0
     - 0
     - 102,329
     - 58.2%
     - 15,317
   * - F5
     - release 1.2's base at 1.0526 ns, M8 at half M9's pitch, commit 1b63896 (runs, Release 1.2)
     - final, GDS
     - +46.3
     - 0
     - +9.6
     - 0
     - 0
     - 102,322
     - 58.2%
     - 15,314
   * - E5
     - release 1.2's ECO revision: the pin stages on F5, commit 1b63896
     - final, GDS
     - +43.2
     - 0
     - +9.7
     - 0
     - 0
     - 102,325
     - 58.2%
     - 15,319
   * - F6
     - release 1.3's base: the mended RTL, commit 44b154b (runs, Release 1.3)
     - final, GDS
     - +35.4
     - 0
     - +9.7
     - 0
     - 0
     - 102,738
     - 58.2%
     - 15,337
   * - E6
     - release 1.3's ECO revision: the pin stages on F6, commit 44b154b
     - final, GDS
     - +35.2
     - 0
     - +9.7
     - 0
     - 0
     - 102,739
     - 58.2%
     - 15,340
   * - F7
     - release 1.4's base: the mended RTL, commit 134defa (runs, Release 1.4)
     - final, GDS
     - +19.0
     - 0
     - +9.7
     - 0
     - 0
     - 100,186
     - 57.8%
     - 15,099
   * - E7
     - release 1.4's ECO revision: the pin stages on F7, commit 134defa
     - final, GDS
     - +19.0
     - 0
     - +9.7
     - 0
     - 0
     - 100,186
     - 57.8%
     - 15,102

Records
-------

.. toctree::
   :maxdepth: 1

   num_mod_trial
   place_p1
   route_r1_r2
   signoff_f1
   layout_f2_f3
   mutants
   signoff_f3
   layout_f4
   signoff_f4
   outline_goal
   eco_revision
   release_1_0
   line_rate
   rate_eco
   release_1_1
   release_1_2_trials
   release_1_2
   release_1_3
   release_1_4
