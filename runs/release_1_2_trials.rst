Release 1.2: trials at 1.0526 ns
================================

Release 1.2 is the 950 MHz grade of release 1.1's function (architecture,
section 12; plan, Release 1.2). These trials decided its RTL and its
floorplan. Each was laid out by the project's flow with ``clk`` at 1.0526 ns
(``constraints/pipit_ssm_flow.sdc``) in F4's fixed outline, eight threads;
setup is at SS with the SDC's 5% OCV and 35 ps uncertainty, hold at FF. The
flow's figures are its own timer's (``build/flow/*.timing.txt``); the sign-off
figures come from ``signoff run signoff/pipit_ssm_950.toml --only ...`` on the
trial's routed DEF, as each row says. The watched paths are those of
``make watched-paths`` (``flow/pipit_ssm/path_groups.tcl``): the read
decision's calendar branch (a calendar macro's output through the lap compare
into ``lag``), its occupancy branch (``address_slot`` through the 512-way
selection into ``lag``), the reinsertion's E4 to E5 stage, the checksum unit
into the output stage, and ``hdr_ready``.

Trial 0: release 1.1's RTL as merged, no RTL change
----------------------------------------------------

Main at 09a4fad: ``rtl/`` is release 1.1's (release 1.1's patch merged), the
flow's settings are F4's but for the clock and the outline, which is now fixed
at F4's core of 205.578 x 287.280 um instead of being sized from the netlist.

Synthesis (``make synth``): 79,316 instances (39,323 logic, 18,370 buffers,
20,780 flops, 818 clock gates, 2 ties, 23 SRAMs); gatesyn's area 30,610.5
against release 1.0's 30,384.1 (release 1.1: 30,489.9). Its own estimate,
with ideal clocks and fan-out wires before any repair, reads -205.0 ps
(``u_sched.u_ri.e5_list_length`` to ``u_sched.u_fx.fifo_list_index``).
Standard-cell area 12,172.9 um2 against F4's 11,946.5: a starting utilisation
of 52.48% in the fixed outline, which the floorplan check holds to 52% within
1% (core 59,058 um2 against (12,173 + 18,820) / 0.52 = 59,602 um2; about
25 um2 of cells left in the window).

.. list-table:: Trial 0, watched paths (ps)
   :header-rows: 1

   * - Stage
     - Worst setup
     - Calendar branch
     - Occupancy branch
     - E4 to E5
     - Checksum to output
     - ``hdr_ready`` (470 ps)
   * - Placed (ideal clocks)
     - +30.9
     - +31.7
     - +43.9
     - +34.7
     - +75.8
     - +183.9
   * - Clock tree (propagated, placement wires)
     - +26.6
     - +67.0
     - +67.5
     - +43.1
     - +56.8
     - +127.3
   * - Routed, repaired (extracted)
     - +67.9
     - +84.5
     - +96.7
     - +88.4
     - +67.9
     - +155.0

Placed timing is within the plan's bar of 5% of the period (-53 ps) with
room: every watched path meets before routing, with no RTL change. The
occupancy branch's 512-way selection and the calendar branch's macro output
are both inside the cycle after the flow's repair, which swapped 2,141 cells'
threshold at placement; SLVT is 3.2% of cells in the routed layout.

The pin trial (``make pin-trial``, design review DR-29) on this tree moved the
header pins south with the ECO revision's budgets: ``hdr_ready`` kept +30.2 ps
at 590 ps (``clockgate$_797/ENA``, the gating check, placement wires), the
header outputs +20.5 ps at 612 ps; with a 40 ps margin the stage fails, as it
should. The ECO revision built on the routed layout (``make eco-revision``)
read +45.0 ps on ``hdr_ready`` and +54.7 ps on the header outputs, with 0
cells added, 221 resized and 138 moved.

Sign-off of trial 0's routed layout at 950 MHz (``--only
slack,electrical,clocks``, 21 minutes at ``-j 4``): 36 of 36 slack items,
13 of 13 electrical, 16 of 16 clock items pass. Setup +75.2 ps at SS
(``u_sched.u_ri.e5_stored_partial[0]`` to ``u_sched.u_ri.st_wdata[7]``), hold
+8.6 ps at FF (``u_sched.u_issue.cfg_wdata[18]`` to the ``u_cfg1`` memory's
``wd_in[18]``), header outputs +242.5 ps, port-register spread 22.6 ps
against 52.6 ps, clock slew 40.5 ps. At TT the worst setup path is the
calendar branch (``u_cal2`` to ``lag[8]``, +272.3 ps).

``--only grid,power,ir`` on the same layout (26 minutes): 155.2 mW at TT on
the workload at 1.052 ns; static drop VDD 2.565% and VSS 2.764%, both at the
calendar register files in the north-east corner (``u_cal2``, ``u_cal3``),
against the 3% limit. A map of the drop by tile (``ir/*.voltage.csv``) shows
it confined to the north band's eastern half, where the stream-state and
calendar register files stand in two-high stacks: 8 to 19 mV there, 1 to 5 mV
everywhere else, the configuration SRAMs of the western half included. A
stack is 8.4 um wide and draws 2.7 mW at the grade (two regfiles at 1.35 mW)
plus its logic; with M7 at a 10.8 um pitch it has one M7 strap of each net
over it, and the current runs up to 10.8 um along that strap to the next M8
strap (M8 at a 21.6 um pitch).

Decision: no RTL change (DR-27, DR-28), the grid strengthened (below).

DR-28: the read decision restructured, as a trial only
-------------------------------------------------------

The review's remedy was built and proven cycle-exact, then not taken into
``rtl/``, since trial 0 closed both branches physically and the levers' order
(architecture, section 12) allows RTL only where a path cannot close
physically. It stays as a probe (``tests/probes/dr28``): the occupancy array
registers the scan's slot's bits on every edge, so the credits come from
flops; ``room`` is chosen last, by the due entries and the visit taken, among
bounds precomputed from registers; ``lead_ok`` is precomputed for the scan
held and the scan one slot on; ``lag``'s two next values are made first.

* ``make dr28-lockstep``: release 1.1's wheel scan beside the restructured
  one, every output compared in every cycle, through all twelve bench runs:
  design 14 of 14, bench 16 of 16, line rate 1,000. Seen failing: one bound
  of ``room`` shifted by one failed 13 of 16 items on ``lockstep_scan_step``.
* ``make dr28-lockstep-unit``: the pair at unit level on random stimulus that
  also lands a placement on the slot being read (which no bench run does),
  four seeds of 300,000 cycles: pass. Seen failing on the same scratch copy at
  cycle 182, and each new assertion on a scratch copy that breaks it.
* ``make dr28-synth``: 76,758 cells and area 30,422.7 against main's 79,316
  and 30,610.5; its own estimate -108.9 ps against -205.0 ps. Before layout,
  gatesyn's per-endpoint report put ``lag`` at +131.8 ps against -33.0 ps,
  ``scan`` at +48.5 against -15.6; ``recover`` (from the 1,024-way
  displacement read) became the read decision's latest term.

Not laid out: it would add margin on paths that trial 0 already closes, at
the cost of an RTL change with a simulation proof only.

DR-27: the E4 to E5 stage and the short-gap runs
------------------------------------------------

The E4 to E5 stage closes in one cycle: +34.7 ps placed, +88.4 ps routed in
trial 0 (``u_sched.u_ri.e4_stream`` to ``e5_bits``); no split was made.

``make probe-gap7`` (the bench's two new runs in
``tests/probes/gap7/gap7.patch``, on a copy; 2,000 visits a window after 100
of warm-up, burst 1 and burst equal to the gap) on release 1.1's function:

* gap 8: 0 late inserts, 0 lost ticks, 2,000 visits of 1,999 due, lag 0 at
  both bursts: pass.
* gap 7: every visit late (1,902 late inserts in the window), 1,641 ticks
  lost, 1,750 visits of 1,999 due (874 per 1,000), lag 255 at both bursts:
  fail. The review's premise that gap 7 is placed exactly on release 1.1 does
  not hold: an insert is seen from the eighth cycle after its slot's read
  (interface, Reinsertion), so the loop's shortest exact gap at one tick a
  cycle is 8. A listed miss of release 1.1's function, which the grade keeps;
  the target passes only while the gap-7 run fails on its rate.

``make probe-gap7-split`` adds an E4S register stage, the write landing at
E8, and the clamp at ``scan`` + 4 as the review has it: gap 7 makes 777 per
1,000 and gap 8 889 per 1,000, and ``make probe-gap7-split-locked`` fails the
locked bench's ``line_rate`` run (889 decisions in 1,000 cycles), so the locked
bench does show a split, against the review's reading. With the clamp left at
``scan`` + 3 the split passes every run (release 1.1 has one spare slot
between the clamp and the first slot a write reaches); at ``scan`` + 2 DR-1's
assertion fires. The split was not synthesised.

The grid at the grade's SRAM power
----------------------------------

Two changes were laid out from trial 0's placement and tree, each judged by
``signoff run signoff/pipit_ssm_950.toml --only grid,power,ir,slack`` on its
routed DEF (about 20 minutes each at ``-j 4``):

.. list-table:: The grid at 950 MHz (static drop at TT with the grade's SRAM power; timing at SS and FF)
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Setup (sign-off)
     - Hold (sign-off)
     - Flow setup, routed
   * - Trial 0: M7 10.8 um, M8 21.6 um (F4's)
     - 2.565%
     - 2.764%
     - +75.2 ps
     - +8.6 ps
     - +67.9 ps
   * - M7 5.4 um, M8 10.8 um
     - 1.357%
     - 1.058%
     - +26.5 ps
     - +8.8 ps
     - +16.8 ps
   * - M8 10.8 um (taken for F5)
     - 1.606%
     - 2.096%
     - +50.5 ps
     - +9.4 ps
     - +46.3 ps

Halving M7's pitch as well gave the lowest drop, but M7 carries signals: the
placer read the straps as routing demand and placed otherwise (+17.9 ps placed
against +30.9), and the worst path (the checksum unit into the output stage,
with 30 ps of clock skew against it) kept +26.5 ps at sign-off. M8 carries no
signals, so halving its pitch left placement and the tree as in trial 0
(placed +30.9 ps, the same pin trial) and cost only the routing around its
vias. With it the worst drop is VSS at ``u_cal3`` (14.7 mV), where each stack
still has one M7 strap of each net. Power: 155.2 mW at TT on the workload, in
every grid.

F5 is this last layout: built from commit 1b63896 by ``make layouts``, its
routed DEF is byte for byte the trial's. The ECO revision E5 on it: 3 cells
added, 227 resized, 135 moved; flow timing +43.2 ps on ``hdr_ready`` at 590 ps
and +53.3 ps on the header outputs at 612 ps.
