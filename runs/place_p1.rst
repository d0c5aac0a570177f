Placement P1 and P2
===================

P1 was the first placement of the full netlist (``NUM_MOD`` 4), on the
floorplan of the plan: scheduler memories in the north band, header memories
in the middle band, the output stage fenced in the south-east corner. Timing
at SS with scan flops, clock gates, OCV and uncertainty in:

::

   worst setup slack  -8.6 ps   u_sched.u_ri.e5_stored_low[4] -> u_sched.u_ri.st_wdata[7]
   next paths         +2.2 to +3.1 ps, same cone
   ring_clk ports     about +4.5 ns

The worst path is logic depth (about 42 stages of adders in the stream-state
update of reinsertion), not wire. It lies within the plan's 5% of the period
(-59 ps), so the RTL was left as it is.

Fences on the modifier-apply quarters, the occupancy array, reinsertion and
the checksums were tried first: the netlist is flat and only registers keep
their unit names, so a fence held a unit's flops but not its logic, and
worst slack fell to between -458 and -517 ps. Only the output stage is fenced,
together with the gates that feed only it, so that it stays in the corner for
the later pin move.

P2 repeated the placement after ``NUM_MOD`` was set to 3 (runs, NUM_MOD trial
synthesis): worst setup slack +8.2 ps, 93,593 instances, 55.7% utilisation.
