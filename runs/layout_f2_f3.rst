Layouts F2 and F3: port buffers and slew after hold repair
==========================================================

F2 (commit e6adce6)
-------------------

Two changes went into F2. The occupancy array became one 4-bit register per
calendar slot: the same function, which the mutant check can now build (see
Mutant check). The placement stage also buffers every input port but the clocks. In F1,
electrical had failed ``port_buffers`` on four ports.

The flow's figures were worst setup +79.2 ps at SS and worst hold +7.9 ps at FF
after one ECO round of 941 hold cells. There was no global-route overflow and no
routing violation, with 91,219 instances plus 8,168 taps.

The full ``signoff`` run started on F2 gave::

   PASS  slack        36 of 36 items passed
   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 5 pins over; worst hold14171/Y 0.3857 ns (at most 0.32),
              hold16426/Y 0.3828 ns (at most 0.32)
         fail slew/shift/SS: 5 pins over; (the same pins)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Diagnosis:

* ``hold14171`` is a BUFx2 that the route stage's hold repair put on SRAM
  write data bit 72. That net runs to five SRAMs (``u_dsc0``, ``u_lst``,
  ``u_tpl1``, ``u_tpl2``, ``u_tpl3``). Nothing repaired slew after the hold
  repair, and the ECO stage looked only at setup and hold.
* ``rst_n`` had its buffer after the port-buffer step. ``repair_timing``
  then took the buffer out again and put both synchroniser first stages back
  on the port net (4_place.def: ``rst_n ( PIN rst_n ) ( ...stage1 D ) ...``).

Fix (commit 05db1f9):

* Port buffers and port nets are dont-touch.
* The route stage runs ``repair_design`` again after hold repair.
* The ECO stage repeats its rounds while any slew or capacitance limit fails,
  and runs ``repair_design`` in each round.

Its gate-level simulation passed 20 of 20 items (both netlists, every run, four
starts). The full run was stopped once F3 was ready.

F3 (commit 05db1f9)
-------------------

The flow reported no slew or capacitance violation after the route stage's
repair. At detailed route it had worst setup +63.0 ps at SS and worst hold
-12.4 ps at FF. One ECO round added 411 hold cells, leaving hold at +5.0 ps and
no limit violations. There was no overflow and no routing violation, with
91,297 instances plus 8,168 taps, at 57.5% utilisation.

Setup came out 16 ps below F2's. Worst paths are in Sign-off checks on F3.

``signoff --only slack,electrical,clocks,routing`` on F3 gave::

   PASS  slack        36 of 36 items passed
   FAIL  electrical   13 of 14 items passed
         fail pending/port_buffers: nothing fails under the pending row
              pipit_ssm:electrical:port_buffers: remove the row

The pending row was then removed. Rerunning the flow from the committed files
gave the same DEF, byte for byte. The GDS differs only in its header date.

Own checks on F3:

* ``make clock-check``, extracted: insertion 322.8 ps and skew 49.7 ps at SS;
  212.2 ps and 43.7 ps at FF. The caps are 350 ps and 80 ps.
* ``make scan-flush``: 16 chains pass.
* ``make eco-trial`` on F3's placement:
  * 3 instances added, 72 resized, 73 moved.
  * Against 612 ps out and 590 ps in: worst output slack +168.4 ps, worst
    input slack +74.5 ps (``hdr_ready`` to ``u_hdr.u_out.hdr_valid``).
  * This trial ranked the pins from the south-east corner, the reverse of
    the base's counterclockwise order, with ideal clocks; the ECO revision's
    own first stage has since replaced it (runs, ECO revision E1).
