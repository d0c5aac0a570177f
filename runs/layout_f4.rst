Layout F4: hold margin at the SRAM pins
=======================================

F3 was signed off with +1.3 ps of hold at FF. Its worst hold path ends on an
SRAM data pin, ``u_sched.u_st6.u_macro/wdata_in[11]``, where the flow's own
timing read +5.4 ps. The SRAMs have one typical timing view, which stands in
at FF, so hold at their pins is an estimate; that is where margin is wanted.

First try: a 15 ps hold margin at every endpoint
------------------------------------------------

The ECO stage's hold margin was raised from 5 to 15 ps (``eco_hold_margin``).

* One round added 6,009 hold cells and re-routed 11,794 nets. The flow's
  worst hold at FF became +14.5 ps, and utilisation 58.2%.
* The new cells drive 5,048 scan inputs (SI), 453 flop D pins and 406 SRAM
  pins.
* So the wide margin was spent almost wholly on short flop-to-flop scan
  paths, whose timing views are complete.

This layout was not signed off.

F4 (commit cdeb6c3): a 15 ps margin at the SRAM input pins only
----------------------------------------------------------------

The ECO stage keeps its 5 ps margin. In each round it also puts a BUFx2
before every SRAM input pin whose hold slack is under 15 ps
(``flow/lib/hold.tcl``), and it runs up to three rounds.

From F3's routed layout (the same placement, tree and routes), the flow
reported:

* round 1: 73 SRAM pins buffered, 484 cells added;
* round 2: 5 pins buffered, 493 cells added;
* round 3: 51 cells added.

No SRAM pin is left under 15 ps. Worst setup is +62.7 ps at SS and worst
hold +9.6 ps at FF. There is no overflow and no routing violation, with 91,914
instances plus 8,168 taps, at 57.6% utilisation.

Own checks on F4:

* ``make clock-check``: SS 322.8 ps and 49.7 ps, FF 212.2 ps and 43.7 ps,
  the same as F3, since the tree was not touched.
* ``make scan-flush``: 16 chains pass.
* The placement is F3's, so the ECO trial's figures stand.

Sign-off (Sign-off checks on F4): ``SIGNOFF PASS``.

* Hold at FF is +9.1 ps, against F3's +1.3 ps. It now ends on a scan input,
  ``u_hdr.u_out.skid_entry[865]`` to ``u_hdr.u_out.hdr_data[193]``, and no
  longer on an SRAM pin.
* Setup at SS is +75.8 ps, as in F3.
* Cell area went from 14,894 to 14,940 um2 (+0.3%). Power is 138.7 mW at TT
  in both.
