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
     - 1.176 ns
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
arrival at its port registers. The output stage already meets the later
revision's budgets (612 ps out, 590 ps in).

.. list-table::
   :header-rows: 1

   * - Ports
     - Base revision
     - Later revision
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
the east edge's southern half in the base revision. In the later revision it
moves to the south edge's eastern two thirds, in the same order counted from
the south-east corner. Ring and port-control pins are on the west edge, and
scan pins on the north edge. Signals use M1 to M7. Power is on M8 and M9, with
the block's supply pins on M9.

Power
-----

The static drop inside the block is held under 3% per rail with the SRAM
powers of the requirements (2.0 mW for each 256x128 and 1.2 mW for each 128x64
SRAM, every cycle). The chip grid's own drop adds to it, so leave room for
both when you share out the chip's budget.

Scan
----

Sixteen chains, stitched by location. Chain 0 holds the ``ring_clk`` flops and
is shifted by ``ring_clk``; chains 1 to 15 hold the ``clk`` flops. The first
stage of each synchroniser is not scanned. ASAP7's scan flop has an inverting
output only, so a chain may invert: the chain list of each layout (written
with the layout as ``scan_chains.txt``) gives the flops in order and their
polarity follows from it.
