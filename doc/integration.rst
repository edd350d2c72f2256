Integration notes
=================

These notes are for the chip that places ``pr_engine``. The ports, registers
and protocols are in Interface and the sizes and budgets in Specification.

Block outline and pins
----------------------

``pr_engine`` is a rectangle of 838 x 396 um (west to east by south to north)
with its routing on M1 to M7. M8 and above are free over the whole block.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - where
   * - ``hit_*``
     - west
     - M4
     - at the spine, y from 178 to 218 um
   * - ``road_*``
     - east
     - M4
     - at the spine, y from 178 to 218 um
   * - ``clk``, ``rst_n``, ``axi_aclk``, ``axi_aresetn``, ``s_axi_*``,
       ``scan_*``
     - north
     - M5
     - above the centre channel, x from 409 to 429 um
   * - ``VDD``, ``VSS``
     - whole block
     - M7
     - straps of 0.544 um at a 10.8 um pitch

The hit deserializers are expected next to the west edge and the road
serializers at the far east edge of the chip, which the port budgets assume.

Clocks and resets
-----------------

``clk`` (1.125 GHz) and ``axi_aclk`` (``clk`` divided by two) must come from
one source with their rising edges aligned. The block has no synchronizer, and
every path between the two clocks is timed as a synchronous path. In scan shift
both clock ports run at 100 MHz. Both resets are synchronous and active low,
and each is registered twice inside the block.

Timing at the pins
------------------

Budgets count from the mean clock arrival at the block's port registers. The
block uses the rest of the cycle.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
   * - ``hit_*``, ``rst_n``
     - ``clk``
     - 400 ps before the edge
   * - ``road_*``
     - ``clk``
     - 440 ps after the edge
   * - ``s_axi_*``, ``axi_aresetn``
     - ``axi_aclk``
     - 800 ps each way
   * - ``scan_*`` in functional mode
     - ``clk`` (``axi_aclk`` for chain 16)
     - 100 ps each way
   * - ``scan_*`` in shift mode
     - 10 ns clocks
     - 4 ns each way

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` or an equal
register next to the pin, and every output to see 4 fF.

Scan
----

``scan_en`` high selects shift mode. There are 17 chains. Chains 0 to 15 hold
``clk`` flops and pass through two chains of one partition each. Chain 16 holds
the ``axi_aclk`` flops. The flops have inverting outputs, so a chain inverts
or not by the number of flops on it; the flow writes each chain's order and
length. In shift mode every SRAM's enables are held low, so the index is kept.

Power
-----

Static IR drop is budgeted at 2% inside the top and 1% inside each partition.
The chip's grid must keep its own drop within what is left of the 3% per rail.
For IR analysis we assume 3 mW per index SRAM and 2 mW per bitmap SRAM.

Hand-off views
--------------

The Makefile builds the hand-off views of each level from a clean checkout:
GDS, LEF, Liberty per corner, netlist, SPEF and SDC. The partition's views are
also those that the top is built from. At this point only the placement views
(LEF and Liberty of ``pr_bank`` from its placed database) exist; the routed
views follow with the first routed run.
