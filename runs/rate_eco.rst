Release 1.1 layouts: the fixed base F4R and the fixed ECO revision E1R
======================================================================

F4R is release 1.1's fixed base: a scripted functional ECO on a copy of F4's
routed database (``make rate-layout``; ``flow/rate.mk``,
``flow/pipit_ssm/rate_eco.tcl`` and ``rate_final.tcl``, ``flow/lib/feco.tcl``,
``scripts/feco_cones.py``). E1R is release 1.0's pin ECO, its stages unchanged,
run on F4R (``make rate-eco-revision``). Figures below are from the stage
reports of the build at commit 5a65c96, whose stage differs from e7c9251's only
in the added flops' names (brackets escaped as the base's; the counts and
slacks are the same) (``build/rate/flow/rate_eco.rpt``,
``build/rate/eco/*.log``); the sign-off of both is in the README.

How the change was found (DR-20)
--------------------------------

``scripts/feco_cones.py`` reads the released and the release 1.1 synthesised
netlists into one and-inverter graph through the cells' Liberty functions, and
compares them at every key point: each register's data input (scan enable at
0), each clock gate's enable and test enable, each output port and each SRAM
input, with registers, input ports, SRAM outputs and clock gate outputs as
its inputs, matched by name. Of 47,922 key points, 35,114 were equal by
structure, 12,678 proved equal by ABC's SAT sweep and 62 by the equivalence
checker; 49 were told apart by simulation and 19 by a counter-example of the
checker. An undecided key point would count as changed. The 68 changed key
points are the wheel scan's read decision and what follows from it, and
nothing else: the scan, ``scan_ahead``, ``lag``, ``address_valid`` and
``cal_ren`` registers, the snapshot register, the five
clock gates whose enable is the read decision, and the reinsertion's
``e4_lead`` (which takes the scan step). The 1.1 netlist adds four registers,
``u_sched.u_ws.address_snapshot[0..3]``, and removes none.

What was rebuilt
----------------

Only the cones of the changed key points and of the four new registers were
copied from the 1.1 synthesis, as cells named ``rate_*``. A 1.1 net whose
function a net of F4 already computes (proved) is taken from F4, unless it
arrives too late there: 2,586 nets were taken from F4, 106 copied because F4's
equal net arrived too late. Key points that read a late F4 net (the 1,024-way
displacement read and the queue count) are built by Shannon expansion on the
read decision. The old gates left without loads were swept. Every other cell
of F4 keeps its master and place; repair buffered only the change's nets.

Each new register is the scan twin of its synthesised flop (SDFHx1), hung on
the leaf net of the nearest flop of the ``clk`` tree (``clknet_leaf_152_clk``
and ``clknet_leaf_146_clk``) and the nearest scan enable net, and stitched into
the nearest chain (chain 11, which grows from 1,357 to 1,361 flops). The list of
these edits is ``build/rate/flow/scan_edits.txt`` and the fixed base's chain
list ``build/rate/flow/scan_chains.txt`` (DR-21). No clock buffer or clock gate
was added, removed, moved or resized.

Counts against F4, fill apart: 1,864 cells added, 1,242 removed, 0 moved,
0 resized (added + moved 1,864, within the 2,000 allowed).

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
     - +14.0 ps (a clock-gate enable of the read decision)
     - +9.64 ps
     - +14.0 ps
     - +24.7 ps

No slew or capacitance violation, no routing violation after fill. The new
registers' inputs have +184 to +212 ps at SS. The read decision's cone was
40 to 75 ps short at SS before the Shannon selects; with the occupancy read
combinational in the credit path (the patch's first form), the first layout
missed SS by 397 ps, which led to the registered snapshot.

E1R, the pin ECO on F4R: 0 cells added, 75 moved, 113 resized, 0 removed,
as on F4 (E1).

The picture ``doc/figures/layout_rate.png`` (``make figures``, from
``make rate-layout``'s drawing) shows F4R with the changed cells marked: the
new cells gather along the scheduler's band in the north and east, near the
wheel scan's registers and the occupancy array.
