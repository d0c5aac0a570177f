Pipit-SSM integration notes
===========================

These notes are for you when you place ``pipit_ssm`` in the chip: what the
block expects of its clocks, resets and neighbours, where its pins are, and
how to test it. The ports and registers are in the interface description
(Pipit-SSM interface).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 1.176 ns (850 MHz); 1.0526 ns in the 950 MHz grade (release 1.2)
     - The port's clock root, shared with the frame assembler and MAC. The block's tree is built for at most 350 ps of insertion delay and 80 ps of skew over its flops and SRAMs, so you can balance it against those units.
   * - ``ring_clk``
     - 8.0 ns
     - Asynchronous to ``clk``. Words cross only through the ring FIFOs.

In shift mode both clocks run at 10 ns. The clock pins sit at the middle of
the west edge.

Reset
-----

``rst_n`` is asynchronous and active low. Hold it low for at least three
``ring_clk`` periods with both clocks running. The block synchronises it into
each domain and holds each domain in reset until the other has been in reset,
so a glitch that one domain samples still resets both. In test mode
(``test_mode`` = 1) the internal resets follow ``rst_n`` directly.

Port budgets
------------

The block is timed with these external delays, counted from the mean clock
arrival at its registers. The base revision has the first budgets; the ECO
revision (header pins on the south edge) has the later ones.

.. list-table::
   :header-rows: 1

   * - Ports
     - Base revision
     - ECO revision
   * - ``hdr_data``, ``hdr_desc``, ``hdr_valid`` (out)
     - 470 ps
     - 612 ps
   * - ``hdr_ready`` (in)
     - 470 ps
     - 590 ps
   * - ``port_start``, ``port_stop``, ``time_tick`` (in)
     - 530 ps
     - 530 ps
   * - ``ring_in_*`` (in), ``ring_out_*`` (out)
     - 3.2 ns
     - 3.2 ns
   * - ``scan_in``, ``scan_out``
     - 294 ps
     - 294 ps

Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load.

Pins
----

The header bus (``hdr_data``, ``hdr_desc``, ``hdr_valid``, ``hdr_ready``) lies on
the east edge's southern half in the base revision, from 4.1 to 143.8 um above
the south-east corner. In the ECO revision it lies on the south edge's eastern
two thirds, from 72.0 to 205.9 um east of the die's west edge (4 um from the
south-east corner). Both keep one order counterclockwise round the die:
``hdr_data[0]`` to ``hdr_data[511]``, ``hdr_desc[0]`` to ``hdr_desc[63]``,
``hdr_valid``, ``hdr_ready``; that is south to north on the east edge and west
to east on the south edge, so ``hdr_ready`` is the pin nearest the south-east
corner in the revision. Ring and port-control pins are on the west edge, and
scan pins on the north edge; neither revision moves them. Signals use M1 to
M7. Power is on M8 and M9, with the block's supply pins ``VDD`` and ``VSS`` on
M9.

Power
-----

The static drop inside the block is held under 3% per rail with the SRAM
powers of the requirements (2.0 mW for each 256x128 and 1.2 mW for each 128x64
SRAM, every cycle), and in release 1.2 with the 950 MHz grade's (2.24 mW and
1.35 mW). The chip grid's own drop adds to it, so leave room for
both when you share out the chip's budget.

Scan
----

Sixteen chains, stitched by location. Chain 0 holds the ``ring_clk`` flops and
is shifted by ``ring_clk``; chains 1 to 15 hold the ``clk`` flops. The first
stage of each synchroniser is not scanned. ASAP7's scan flop has an inverting
output only, so a chain may invert: the chain list of each layout (written
with the layout as ``scan_chains.txt``) gives the flops in order and their
polarity follows from it.

Hand-off views
--------------

Each revision's views are written by make from the revision's routed
database and its two SDC files, into ``build/handoff/REVISION`` (never
committed)::

    make handoff HANDOFF_REVISION=base      # or eco
    make check-views HANDOFF_REVISION=base  # the view checks below
    make handoff-all check-views-all        # both revisions

A database built elsewhere is read, not rebuilt, when its path is given as
``HANDOFF_DB`` (its DEF and GDS lie beside it); ``HANDOFF_SDC_FUNC`` and
``HANDOFF_SDC_SHIFT`` name other constraints. From release 1.2 the base
revision (F5) takes the flow's final stage and the 950 MHz grade's
``constraints/pipit_ssm_950_func.sdc`` and ``constraints/pipit_ssm_950_shift.sdc``
for its timing models, and writes the SDC of each mode at both grades (the
850 MHz part's from ``constraints/pipit_ssm_func.sdc`` and
``constraints/pipit_ssm_shift.sdc``); the ECO revision (E5) takes
``build/eco/6_final.odb`` and the same files under ``constraints/eco/``
(``pipit_ssm_950_eco_*.sdc``, ``pipit_ssm_eco_*.sdc``). A timing model's arcs
do not depend on the period, and the grade's constraints are the tighter. ``MANIFEST.txt`` lists every file
with its checksum and the commit that wrote it, and ``logs/times.txt`` the
run time of each session.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Written by
   * - Routed database, DEF, GDS
     - ``pipit_ssm.odb``, ``pipit_ssm.def``, ``pipit_ssm.gds``
     - copies of the layout flow's final stage
   * - Netlist
     - ``pipit_ssm.v``
     - ``flow/pipit_ssm/views.tcl``, func session at SS (fill and taps left out)
   * - Abstract
     - ``pipit_ssm.lef``
     - the same session; every routing layer in use is blocked over the die
   * - SDC of each mode at each grade
     - ``pipit_ssm_func_950.sdc``, ``pipit_ssm_shift_950.sdc``,
       ``pipit_ssm_func_850.sdc``, ``pipit_ssm_shift_850.sdc`` (release 1.2;
       earlier releases wrote ``pipit_ssm_func.sdc`` and ``pipit_ssm_shift.sdc``)
     - ``views.tcl``, a session for each mode and grade: the committed
       constraints read after the SS parasitics and written by the timer
   * - Timing models
     - ``pipit_ssm_MODE_CORNER.lib`` for func and shift at SS, TT and FF
     - ``views.tcl``, one session for each mode and corner, with only that
       corner's Liberty loaded and the constraints without their driving cells
   * - Parasitics
     - ``pipit_ssm_ss.spef``, ``pipit_ssm_tt.spef``, ``pipit_ssm_ff.spef``
     - the func session of each corner, each extracted with the kit's one set
       of extraction rules, so the three agree
   * - Pin order
     - ``pipit_ssm.pins.txt`` (index, pin, direction, edge, layer, position)
       and ``pin_order_REVISION.txt`` (header pins in counterclockwise order)
     - ``scripts/pin_table.py`` and ``scripts/pin_order.py`` from the DEF

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

* The clock tree's delay is inside the arcs: time the model with no source
  latency on its clock pins (the models are written with
  ``set_clock_latency -source 0``).
* The setup and hold arcs carry the block's derates (5%, 10% on the SRAMs);
  the clock-to-output arcs do not, so derate the model's cell delays by 5%,
  early and late, at the top as the block's constraints do.
* The block's port budgets count from the clock arrival at one register (the
  SDC names it as a reference pin). At the model's pins add that arrival,
  which the model hides: for an input, the budget plus the late arrival for
  ``-max`` and the early arrival for ``-min``; for an output, the budget less
  the early arrival for ``-max`` and less the late arrival for ``-min``. The
  view check writes these numbers for each mode and corner
  (``build/view_checks/REVISION/MODE_CORNER/wrapper.sdc``).
* The hand-off SDC names the SS corner's reference registers. At FF the
  register nearest the mean arrival is another one, so a flat FF timing with
  that SDC counts from the SS choice.
* ``scan_en`` and ``test_mode`` are held by case analysis in both modes, so no
  model has arcs from them.
* The func models already have the ``scan_in`` setup and hold arcs: the timer
  keeps the scan flops' scan-input checks with ``scan_en`` at 0. The shift
  models have the same arcs with the shift clocks.

View checks
~~~~~~~~~~~

``make check-views`` runs two checks and prints one summary line for each.

* ``view pins`` (``scripts/check_views.py pins``): the abstract's pins, the
  netlist's ports and the pin order agree in names and directions; the
  abstract and the pin order agree in edge, layer and position (to 5 nm).
* ``model timing`` (``scripts/model_timing.tcl`` and
  ``scripts/check_views.py model``): in each mode at SS and FF, every data
  port's worst setup and hold slack in each path group, timed on the routed
  database with its SPEF (parasitics read before the SDC, clocks propagated),
  against the same slack through the timing model under a wrapper top that
  instantiates ``pipit_ssm`` as one cell, with the block's constraints at its
  ports and the reference-pin budgets written as numbers as above.

  The block's own timing takes a credit that no model can carry: for an
  output delay counted from a reference register, the timer removes the
  pessimism of the clock path that the launching register shares with that
  register (CRPR). The check therefore compares each clocked port path with
  the block timed without that credit, and fails when the two differ by more
  than 5 ps, or when one side times a path that the other lacks. It prints
  the difference against the block's own timing with the credit too, and says
  whether that is within 5 ps; it is not, for outputs (below). Paths bounded
  by ``set_max_delay -ignore_clock_latency`` (the reset, and the scan pins
  between ``clk`` and ``ring_clk``) are printed and not compared: the bound
  leaves the clock latency out, while the model's arcs hold the tree's delay.
  Time those at the top from the block's SDC and SPEF.

Not checked by these checks: the GDS and DEF (they are what sign-off reads);
the netlist's logic (only its ports); the abstract's blockages; the SPEF
against another extraction; the TT models (only written); the hand-off SDC
itself (the model check reads the committed SDC, which the hand-off SDC is
written from).

The two revisions
-----------------

Figures of the release 1.0 run (runs, Release 1.0): ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of commit a34c66c, which
rebuilt both layouts, ran the sign-off command on each configuration, every
own check and the hand-off views with their checks.

.. list-table::
   :header-rows: 1

   * -
     - Base revision (layout F4)
     - ECO revision (layout E1)
   * - Header pins
     - East edge, southern half: 4.1 to 143.8 um above the south-east corner
     - South edge, eastern two thirds: 72.0 to 205.9 um east of the die's west edge, 4 um short of the corner
   * - Header order
     - Counterclockwise: ``hdr_data[0]`` nearest the south-east corner, rising northward
     - Counterclockwise: ``hdr_data[0]`` at the west end, rising eastward, ``hdr_ready`` nearest the corner
   * - Other pins
     - Ring, port control, clocks and reset on the west edge; scan on the north edge
     - The base's, unchanged (``make pin-order`` compares them)
   * - Header budgets (outside, from the mean clock arrival)
     - 470 ps out, 470 ps in
     - 612 ps out, 590 ps in
   * - Worst header output setup slack at SS (sign-off)
     - +399.9 ps (``hdr_data[504]``)
     - +205.5 ps (``hdr_data[509]``)
   * - ``hdr_ready`` setup slack at SS (block timing of the view check)
     - +252.1 ps
     - +130.6 ps (a clock-gate enable)
   * - ``clk`` insertion delay and skew at SS (``make clock-check``, flop and SRAM clock pins)
     - 322.8 ps, 49.7 ps
     - 323.3 ps, 47.8 ps
   * - The same at FF
     - 212.2 ps, 43.7 ps
     - 215.0 ps, 45.4 ps
   * - Reference arrivals at the model's pins, early and late, ``clk``, SS
     - 246.8 and 294.2 ps
     - 247.3 and 294.6 ps
   * - The same at FF
     - 156.2 and 180.9 ps
     - 156.5 and 181.1 ps
   * - ``ring_clk`` reference arrivals, SS and FF
     - 102.9 and 123.7 ps; 62.4 and 73.8 ps
     - the same
   * - Supply pins
     - ``VDD`` (9 shapes) and ``VSS`` (10 shapes) on M9
     - the same
   * - Static IR drop at TT (sign-off, SRAMs at the requirements' power)
     - VDD 2.30%, VSS 2.47% (at most 3%)
     - VDD 2.30%, VSS 2.47%

Each revision's views are built by ``make handoff HANDOFF_REVISION=base``
(or ``eco``) and checked by ``make check-views`` with the same setting;
``make signoff`` does both for both revisions. Run times of the view
sessions in the release run: 10 to 20 s each, eight sessions a revision.

What each view was checked against, in both revisions:

* Abstract (LEF), netlist and pin order: against each other by ``view pins``
  (names, directions; edge, layer and position of the abstract's pins and
  the pin order's rows). PASS on both: 688 abstract pins (2 supply), 686
  netlist ports and 688 pin order rows agree.
* Pin order: against the revision's edge segment and the base's order by
  ``make pin-order`` (in the own checks). PASS on both.
* Timing models (``func`` and ``shift``, SS and FF): against the block's own
  flat timing by ``model timing``, port group by port group, as above.
  PASS on both, 72 clocked comparisons each: largest difference 1.99 ps
  (base) and 2.02 ps (ECO) against the block timed without the CRPR credit.
  With the credit, 28 of 72 comparisons are over 5 ps in each revision, all
  on outputs: up to 19.1 ps (base) and 20.0 ps (ECO) on the header outputs,
  12.6 ps on ``ring_out_*`` and ``scan_out``. Inputs on a clock agree within
  2 ps either way. The ``set_max_delay`` groups (reset, scan across clocks)
  are not compared.
* Routed database, DEF and GDS: copies of what the sign-off command judged
  (``drc``, ``lvs``, ``routing``; the manifest's checksums name them).
* SPEF: each corner's file is the extraction that the view sessions time
  with; it is not compared with another extractor.
* Not checked: the TT models (written only); the hand-off SDC files
  themselves (the checks read the committed SDC, which they are written
  from); the abstract's blockages; the netlist's logic beyond its ports
  (the sign-off's ``equiv`` and ``rtl`` prove the layout's netlist).

Release 1.1
-----------

Release 1.1 changes the logic of the wheel scan only (the scheduler's read
condition; plan, Release 1.1), so that the block makes one frame decision a
cycle with every stream active at an offered load of exactly one decision a
slot. For the integrator:

* Pins, their edges, layers and order, the supply pins, the outline and the
  port budgets are those of release 1.0, in both revisions: the fixed base
  keeps F4's ports, pins, pin order, outline and clock tree (the sign-off
  command's ``frozen`` check), and the fixed ECO revision is release 1.0's
  pin ECO run again, unchanged, on the fixed base.
* Take the 1.1 views from release 1.1's commit (22baf87): ``make handoff
  HANDOFF_REVISION=rate`` (fixed base, east pins) or
  ``HANDOFF_REVISION=eco-rate`` (fixed ECO revision, south pins) in that
  tree, checked by ``make check-views`` with the same setting (``make
  release-rebuild RELEASE=22baf87`` rebuilds them all). They are
  written and checked as release 1.0's are. The netlist, GDS, parasitics and
  timing models differ from release 1.0's; the abstract and the pin order
  table do not change, since no pin moves.
* The register map, the ring packets and the counters are unchanged. Seen at
  the ports, the scan's lead over a waiting visit is bounded (Pipit-SSM
  interface, Slot time), and the decision rate at exactly line rate is one a
  cycle where the due visits are spread (README, Open items, for the case
  where several due visits share slots).

Figures of release 1.1's two layouts (runs, Release 1.1 layouts: the layouts
of commit 33976b4, their recorded sign-off runs, ``make own-checks-rate`` and
the 1.1 views' checks):

.. list-table::
   :header-rows: 1

   * -
     - Fixed base (F4R)
     - Fixed ECO revision (E1R)
   * - Header pins, order, other pins, supply pins
     - F4's (the sign-off's ``frozen``: 0 changes to ports, pins, pin order, outline and clock tree)
     - E1's, built the same way on F4R (``make pin-order``)
   * - Header budgets (outside, from the mean clock arrival)
     - 470 ps out, 470 ps in
     - 612 ps out, 590 ps in
   * - Worst header output setup slack at SS (sign-off)
     - +398.3 ps (``hdr_data[504]``)
     - +215.8 ps (``hdr_data[509]``)
   * - ``hdr_ready`` setup slack at SS (block timing of the view check)
     - +254.3 ps
     - +129.9 ps (a clock-gate enable)
   * - ``clk`` insertion delay and skew at SS (``make clock-check``, flop and SRAM clock pins)
     - 323.2 ps, 50.1 ps
     - 323.2 ps, 47.9 ps
   * - The same at FF
     - 212.2 ps, 43.7 ps
     - 214.7 ps, 45.2 ps
   * - Worst setup and hold inside the block (sign-off)
     - +27.9 ps at SS (the wheel scan's credit path), +9.1 ps at FF
     - +27.9 ps, +8.9 ps
   * - Static IR drop at TT (sign-off, SRAMs at the requirements' power)
     - VDD 2.30%, VSS 2.47%
     - VDD 2.30%, VSS 2.47%
   * - Timing models against the block (``make check-views``), 72 clocked comparisons each
     - within 2.00 ps without the CRPR credit; with it, 28 over 5 ps, up to 29.2 ps on ``scan_out``
     - within 2.67 ps without the credit; with it, 28 over 5 ps, up to 29.2 ps on ``scan_out``
   * - View pins
     - 688 abstract pins (2 supply), 686 netlist ports and 688 pin order rows agree
     - the same

The reference arrivals at the models' pins, given above for release 1.0,
were not read out for release 1.1.

Release 1.2
-----------

Release 1.2 is the 950 MHz grade of release 1.1's function (plan, Release
1.2): the same logic, laid out anew at ``clk`` 1.0526 ns, and one database of
each revision signed off at both 850 MHz and 950 MHz. For the integrator:

* Outline, pins, their edges, layers and order, and the port budgets in
  picoseconds are unchanged, in both revisions: the base F5 has F4's outline
  and pin places, and the ECO revision E5 is release 1.0's pin ECO run on F5
  (``make pin-order`` compares E5's pins with F5's). The supply pins are the
  M9 straps at F4's pitch; inside, M8 now runs at half M9's pitch.
* Every view is new: database, DEF, GDS, netlist, abstract, timing models,
  parasitics, and the SDC of each mode at each grade (Hand-off views above).
  Take the grade's SDC (``pipit_ssm_func_950.sdc``) for a 950 MHz part and the
  850 MHz one otherwise; the timing models are written with the grade's
  constraints.
* The grade's clock is 1.0526 ns; the ring (8 ns), scan shift (10 ns), the
  insertion and skew caps and every port budget are the 850 MHz part's. The
  crossings' bound is one core period, and the scan pins' budget a quarter of
  it (263.15 ps at the grade).
* Function, register map, ring packets and counters are release 1.1's.

Figures of F5 and E5 are in runs, Release 1.2.


Release 1.3
-----------

Release 1.3 mends five function faults of release 1.2 (runs, Release 1.3) and
lays both revisions out anew from the new RTL: the base F6 and the ECO
revision E6, in release 1.2's outline, pins and floorplan, each signed off at
850 MHz and at 950 MHz. For the integrator:

* Outline, pins, their edges, layers and order, supply pins and the port
  budgets are release 1.2's, in both revisions (``make pin-order`` compares
  E6's pins with F6's).
* Every view is new (Hand-off views above), written from F6 and E6 as for
  release 1.2.
* What the ports and registers do changes where the interface description
  now says so: draining lasts until the last header has moved on the header
  bus (Port control); a reset pulse that only one domain samples resets both
  with the same exit times, and each domain's entry time is stated (Clocks
  and reset); cut packets back to back each count one ring error and the
  packet that follows is taken whole, and while ``hdr_ready`` holds the bus,
  template, descriptor and list writes are written, while reads of those
  memories come back not ready (Register ring, Words); a retry search starts
  up to 32,252 slots ahead (Reinsertion). Ring words behind a read that is
  over can still be lost in release 1.3 (Release 1.4). The register map, ring
  packets and counters are unchanged.


Release 1.4
-----------

Release 1.4 mends one function fault of release 1.3 (runs, Release 1.4): the
core stopped taking ring words while it sent the words of a read that was
over, so at the rated ``clk`` complete writes were lost behind a template read
that came back not ready while ``hdr_ready`` held the bus, and behind ten or
more ended reads in a row. Both revisions are laid out anew from the new RTL
in release 1.3's outline, pins and floorplan: the base F7 and the ECO revision
E7, each signed off at 850 MHz and at 950 MHz. For the integrator:

* Outline, pins, their edges, layers and order, supply pins and the port
  budgets are release 1.3's, in both revisions.
* Every view is new, written from F7 and E7 as for release 1.3.
* What the ring does (Register ring, Words): no ring word is lost while
  ``clk`` runs at its rated speed; the core sends no more words of a read
  that is over, and the node drops the few still on their way; a read with
  at least 8 wait words is ready except while ``hdr_ready`` holds a read of
  the header memories, or within 16 ``ring_clk`` cycles after the end of a
  read that was ended or came back not ready; a ring write acts in the core
  at most 20 ns after its last word reaches the node. The register map, ring
  packets and counters are unchanged.
