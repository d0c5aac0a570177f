Sign-off checks on F4
=====================

The routed layout F4 (``build/flow/6_final``, from the flow of commit cdeb6c3)
was judged by one whole ``signoff run signoff/pipit_ssm.toml -j 12 --record``
at commit cdeb6c3. It wrote ``runs/signoff.csv``, replacing F3's figures. The
run took 57 minutes. A flow rebuild ran beside it for 10 of those minutes.

Verdict lines::

   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pipit_ssm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No item failed, so there are no failing items to list by class. The notes
that say what a check left out or estimated:

* rtl: not a full proof. 1,944 of 66,232 compare points rest on 20,000
  random cycles (the modifier lanes' increment registers).
* equiv and rtl compare with ``scan_en`` = 0 only, and leave the scan
  outputs out.
* slack, power and IR: paths and power of the SRAMs are estimates. Their
  timing views are typical only, and their power is the requirements' figure.
* crossings: mode ``shift`` only shifts and was not searched. The reset in
  ``shift`` is listed with a reason and was not checked.
* drc: the deck ran on 126 of the die's 630 windows. 87,785 markers lie in 15
  rules that stock blocks break too, and are not judged. The SRAMs are black
  boxes taken as their LEF pins.
* lvs: the kit has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
* power: activity comes from a run without cell delays, so glitch power is
  left out.

Worst paths (slack in ns; ``shift`` gives the same hold paths as ``func``):

.. list-table::
   :header-rows: 1

   * - Item
     - Slack
     - Path
   * - setup/func/SS
     - 0.076
     - ``u_hdr.u_checksum.l4_partial[61]`` to ``u_hdr.u_out.hdr_data[134]``
   * - output_setup/func/SS
     - 0.400
     - ``u_hdr.u_out.hdr_data[504]`` to ``hdr_data[504]``
   * - hold/func/SS
     - 0.024
     - ``u_hdr.u_checksum.l4_partial[42]`` to ``u_hdr.u_checksum.summed_words[163]`` (scan input)
   * - setup/func/TT
     - 0.329
     - ``u_sched.u_cal2.u_macro/rdata_out[3]`` to ``u_sched.u_ws.lag[7]``
   * - hold/func/TT
     - 0.016
     - ``u_sched.u_fx.fifo_dscset[8]`` to ``u_sched.u_fx.fifo_list_index[17]`` (scan input)
   * - setup/func/FF
     - 0.443
     - ``u_sched.u_cal2.u_macro/rdata_out[32]`` to ``u_sched.u_ws.lag[8]``
   * - hold/func/FF
     - 0.009
     - ``u_hdr.u_out.skid_entry[865]`` to ``u_hdr.u_out.hdr_data[193]`` (scan input)
   * - output_hold/func/FF
     - 0.047
     - ``u_sched.u_issue.cfg_ce[3]`` to ``scan_out[6]``
   * - setup/shift/SS
     - 0.485
     - ``scan_in[0]`` to ``u_ring.in_data[0]`` (scan input)
   * - output_setup/shift/SS
     - 0.623
     - ``u_sched.u_ws.compare_slot[13]`` to ``scan_out[12]``
   * - setup/shift/FF
     - 0.640
     - ``scan_in[0]`` to ``u_ring.in_data[0]``
   * - hold/shift/FF
     - 0.009
     - as hold/func/FF

Other figures:

* Clocks: latency 0.271 ns and skew 0.048 ns at SS. Port registers of ``clk``
  are within 0.028 ns of their mean (at most 0.059). Clock slew is 39.2 ps at
  TT (at most 60).
* Routing: 0 violations, 0 opens, 0 shorts and no net above M7; 843.9 mm of
  wire and 974,002 vias.
* IR, static at TT: VDD 2.30% and VSS 2.47% (at most 3), with the SRAMs'
  power as the requirements give it.
* Power: 138.7 mW at TT on the workload run, of which 119.4 mW is the SRAMs.
  Leakage is 3.19 mW.
* Coverage: 99.7% of lines, 99.2% of branches.
* Mutants: 28 of 30 overall and 16 of 20 in control logic.
  * Mutant 0 (``u_cm.row_data`` captured while ``memory_rvalid`` is low) was
    proved equivalent in the F3 run and in CI.
  * In this run its proof did not finish in the check's time, with the flow
    rebuild beside it, so it counted as a survivor.
