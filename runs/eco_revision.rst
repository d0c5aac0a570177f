ECO revision E1: header pins on the south edge
==============================================

The ECO revision moves the header bus (``hdr_data[511:0]``, ``hdr_desc[63:0]``,
``hdr_valid``, ``hdr_ready``) from the east edge's southern half to the south
edge's eastern two thirds, where the chip gives the later budgets of the
requirements: 612 ps of outside delay on the outputs and 590 ps on
``hdr_ready``, from the mean clock arrival at the registers. Nothing else
changes: the logic, the clock tree, the registers and the macros stay.

How it is built
---------------

``make eco-revision`` runs two stages on a copy of the base's routed database
(``build/flow/6_final.odb``, layout F4, which make rebuilds from the frozen RTL
and the base's unchanged scripts and constraints) and writes ``build/eco``:

``flow/pipit_ssm/eco_pins.tcl``
   Times the base with the revision's constraints (propagated clocks, the
   SDC's 5% and 10% derates, extracted wires, clock-gating checks) and writes
   the header ports' slacks. Takes the fill out, noting each cell. Moves the
   578 header pins to the south edge from 72.0 to 205.9 um (the segment's
   west end 2 um east of the die's third, its east end 4 um from the corner,
   as the base's row keeps 4.1 um from its corner; every pin then lies within
   the core's span along the edge),
   in the base's counterclockwise order: ``hdr_data[0]`` at the west end,
   ``hdr_ready`` nearest the south-east corner. Holds every net and cell but
   the 578 port nets, the net behind ``hdr_ready``'s input buffer and their
   non-register cells; brings ``hdr_ready``'s input buffer to its new pin;
   runs ``repair_design`` (and setup repair, were a port path to fail) with
   every other cell locked; legalises; takes the wires off the port nets and
   off every net of a changed cell; global-routes incrementally and detail-
   routes. No clock net can lose its wires: the stage stops if one would.
``flow/pipit_ssm/eco_final.tcl``
   Puts back every noted fill cell where no changed cell now stands and fills
   the rest with new cells, checks the routing with the fill in place,
   counts the changes against the base, saves the database and DEF, extracts,
   times setup at SS and hold at FF with the slew and capacitance limits
   (and stops on any miss), and streams the GDS.

The revision's constraints (``constraints/eco``) source the base's SDC files
unchanged and then give the header budgets again: 612 ps out and 590 ps in.
The base's SDC files, scripts and RTL are not edited.

Port slacks
-----------

From ``build/eco/eco_ports.txt`` (the flow's own timing: OCV derates of the
SDC, propagated clocks, extracted wires), against the revision's budgets:

.. list-table::
   :header-rows: 1

   * - Stage
     - Outputs, setup at SS
     - Outputs, hold at FF
     - ``hdr_ready``, setup at SS
     - ``hdr_ready``, hold at FF
   * - Base pins (east edge), before the move
     - +228.9 ps (``hdr_data[509]``)
     - +29.3 ps
     - +125.0 ps (clock-gate enable ``clockgate$_806/ENA``)
     - +18.7 ps
   * - Pins moved, re-buffered and routed
     - +175.0 ps (``hdr_data[509]``)
     - +50.1 ps
     - +124.1 ps (the same clock-gate enable)
     - +14.7 ps
   * - Final, with fill
     - +174.1 ps (``hdr_data[509]``)
     - +50.1 ps
     - +124.0 ps (the same clock-gate enable)
     - +14.7 ps

DR-14: ``hdr_ready``'s worst path ends on a clock gate's enable, so its
slack is the gating check's, taken at the gate's own clock pin with the
tree's propagated, derated latency. With 551 ps inside the block it keeps
+124.0 ps at SS on the routed revision, against the trial's +74.5 ps on the
placed base with ideal clocks. No pin had to move nearer the loads and no
fanout was cloned: the pin order already puts ``hdr_ready`` nearest the
south-east corner, beside the output stage.

Counts
------

From ``build/eco/6_final.counts.txt``, against the base, fill apart:

* 0 instances added, 0 removed, 113 resized, 75 moved: 75 added or moved,
  against the limit of 4,000.
* The resized cells are output drivers (``INVx1`` to ``INVx2`` in SLVT);
  74 of the moved ones are output drivers shifted by legalisation, and one is
  ``hdr_ready``'s input buffer, brought from the east edge (207.3, 116.4 um)
  to the south edge (166.6, 2.4 um), the nearest free site west of the output
  stage's fenced corner.
* Fill: 151,344 of the base's 151,382 fill cells kept in place, 38 left out
  where changed cells now stand, 92 new ones in the gaps.
* 694 nets were routed again; the sign-off's ``frozen`` check counts 770
  rerouted nets, against the base's wires.

Whole layout, from the flow's timing of the revision: worst setup +61.6 ps at
SS (the base: +62.7 ps), worst hold +9.4 ps at FF, no slew or capacitance
violation, no routing violation, utilisation 57.6%. The revision builds in
about a minute.

The earlier trial pin move on the placed base (``make eco-trial``, runs,
Layouts F2 and F3) ranked the pins from the south-east corner, the reverse of
the base's counterclockwise order, and timed ideal clocks. The revision's
first stage replaces it, and the trial's script is removed.

A first build ended the row 2 um from the corner. There ``hdr_ready``'s shape
lay 0.13 um past the end of the core's rows, which the pin order check's
corner rule fails; the row ends 4 um from the corner from commit d82d8bb.
Port slacks there were +187.4 ps out and +125.2 ps in.

Sign-off of E1
--------------

One whole ``signoff run signoff/pipit_ssm_eco.toml -j 8 --record``, started at
commit d82d8bb on the layout that commit builds, judged E1 and wrote the
revision's rows of ``runs/signoff.csv`` (commit 19886be). The commits made
while it ran changed documents, self-tests and an unused script, nothing
that the run reads.
It took 42 minutes; a clean-clone CI run and the own checks ran beside it for
the first 20 of them. Verdict lines::

   PASS  lock         1 of 1 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pipit_ssm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The configuration includes the same locked limits as the base and adds the
revision's budgets (612 ps out, 590 ps in, both modes), a ``[frozen]`` table
from the base's routed DEF (ports, logic, clock tree and outline all with 0
changes), and the goal on ``cells_added + cells_moved`` (75, at most 4,000;
113 resized and 0 removed beside it). ``files.synth`` is the base's
synthesised netlist, so ``equiv`` and ``rtl`` prove the revision equal to the
frozen RTL.

Worst paths, slack in ns:

.. list-table::
   :header-rows: 1

   * - Item
     - Slack
     - Path
   * - setup/func/SS
     - 0.075
     - ``u_hdr.u_checksum.l4_partial[61]`` to ``u_hdr.u_out.hdr_data[134]``
   * - output_setup/func/SS
     - 0.206
     - ``u_hdr.u_out.hdr_data[509]`` to ``hdr_data[509]`` (612 ps outside)
   * - hold/func/SS
     - 0.024
     - ``u_hdr.u_checksum.l4_partial[42]`` to ``u_hdr.u_checksum.summed_words[163]`` (scan input)
   * - hold/func/FF
     - 0.009
     - ``u_hdr.u_out.skid_entry[865]`` to ``u_hdr.u_out.hdr_data[193]`` (scan input), as in the base
   * - output_hold/func/FF
     - 0.047
     - ``u_sched.u_issue.cfg_ce[3]`` to ``scan_out[6]``
   * - setup/shift/SS
     - 0.485
     - ``scan_in[0]`` to ``u_ring.in_data[0]`` (scan input)
   * - output_setup/shift/SS
     - 0.623
     - ``u_sched.u_ws.compare_slot[13]`` to ``scan_out[12]``

Other figures: clock slew 40.6 ps at TT (at most 60); port-register skew
28.1 ps at SS, 28.5 ps at FF (at most 58.8); static IR at TT VDD 2.30% and
VSS 2.47% (at most 3); power 138.8 mW at TT on the workload; wire length
878,131 um (the base: 843,903); DRC 0 markers beyond the 15 rules that stock
blocks break, on 126 of 630 windows; mutants 29 of 30 and 16 of 20.
