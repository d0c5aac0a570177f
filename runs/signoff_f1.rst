Sign-off checks on F1
=====================

The routed layout F1 (commit 2eb7b4f, ``build/flow/6_final``) was judged by
``signoff`` in separate ``--only`` runs: routing, slack and clocks in one;
size, structure, equivalence, crossings, placement, macros, grid, power, IR,
DRC, LVS and the constraint checks in another. Gate-level simulation was not
run, and the mutant check stopped at its time-out (runs, Mutant check).

Verdict lines of the first run::

   PASS  slack        36 of 36 items passed, 1366 s
   PASS  routing      6 of 6 items passed, 1519 s
   PASS  clocks

Verdict lines of the second run::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        14 of 14 items passed
   PASS  crossings    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1944 of 66232 compare points rest on 20000 random cycles

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between:
                port_stop, ring_in_vld, rst_n, time_tick
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
           note: the power of fakeram_256x128, fakeregfile_128x64 is only what
                 Liberty and power.macro_mw state, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed    (VDD 2.26%, VSS 2.34% at TT)

DRC and the constraint checks (sdc, constrained, exceptions), goals and faults
of this run had not finished when these records were written; the early check
of the constraints on the placed layout passes in every CI run.

Worst paths, as the slack check gives them (slack in ns):

.. list-table::
   :header-rows: 1

   * - Item
     - Slack
     - Path
   * - setup/func/SS
     - 0.069
     - ``u_hdr.u_ma0.template_row[81]`` to ``u_hdr.u_ma0.template_sum[17]``
   * - output_setup/func/SS
     - 0.403
     - ``u_hdr.u_out.hdr_data[69]`` to ``hdr_data[69]``
   * - hold/func/SS
     - 0.020
     - ``u_hdr.u_out.skid_entry[727]`` to ``u_hdr.u_out.skid_entry[445]`` (scan input)
   * - setup/func/FF
     - 0.448
     - ``u_sched.u_cal2.u_macro/rdata_out[51]`` to ``u_sched.u_ws.lag[4]``
   * - hold/func/FF
     - 0.007
     - ``u_sched.u_issue.cfg_wdata[14]`` to ``u_sched.u_cfg0.u_macro/wd_in[14]``
   * - setup/shift/SS
     - 0.495
     - ``scan_in[0]`` to ``u_ring.in_data[20]`` (scan input)
   * - hold/shift/FF
     - 0.007
     - ``u_sched.u_issue.cfg_wdata[14]`` to ``u_sched.u_cfg0.u_macro/wd_in[14]``

Clocks: clock latency 0.258 ns and skew 0.042 ns at SS; port registers of
``clk`` within 0.018 ns of their mean (at most 0.059); clock slew 39.8 ps at
TT (at most 60). Routing: 0 violations, 0 opens, 0 shorts, no net above M7,
837.9 mm of wire and 953,211 vias.
