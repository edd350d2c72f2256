Run 34: the top of the current RTL with the centre channel's rows
=================================================================

The RTL is run 33's (round-robin merge, AXI reset from the pin). The top
floorplan and repair scripts are those of commit aefc75d again, with rows in
the north half of the centre channel, since with every channel blocked the
routed top lost about 80 ps on the clk/axi_aclk crossings and its routed ECO
could not be routed again (run 33, :doc:`top_clear_channels`). The channel
target is therefore a listed miss (Specification, Floorplan, Top). The machine
had been replaced, so every level was built from the committed flow into an
empty build folder:

.. code-block:: text

    make THREADS=8 BANK_CPUS=0-7 gds-pr_bank views-pr_bank
    make THREADS=4 abstract-pr_bank
    make -f flow/pr_engine/stages.mk THREADS=7 ENGINE_CPUS=8-14 BANK_VIEWS=build/pr_bank report-pr_engine
    make -f flow/pr_engine/stages.mk THREADS=10 ENGINE_CPUS=0-9 BANK_VIEWS=build/pr_bank \
        BANK_LATE_VIEWS=build/pr_bank/views final-report-pr_engine
    make -f Makefile -f eco/eco.mk THREADS=4 ECO_CPUS=11-14 eco-sources synth-pr_bank_eco eco-pr_bank

Channels
--------

``scripts/channel_cells.tcl`` on the placed top:

.. code-block:: text

    channel u_bank5-u_bank6   414.00 to  424.03 um x,  223.00 to  391.00 um y: 1335 cells TAPCELL 1134 BUFx12f 108 BUFx4f 62 BUFx16f 26 BUFx6f 5
    cells in channels: 1335

The other five channels hold none.

Stages
------

Every stage up to the ECO gave the figures of run 33's diagnostic with
channel rows, at the same thread counts:

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - other
   * - placement (ideal clocks)
     - -45.1 ps (``rst_n`` into ``u_axi_slave``)
     - +39.9 ps
     - 1,335 cells in the centre channel
   * - tree
     - -29.4 ps
     - -51.0 ps (scan inputs in ``u_road_merge``)
     - 54 hold buffers
   * - global route
     - -20.7 ps
     - +10.0 ps
     - no overflow
   * - detailed route
     - 
     - 
     - 86 minutes at 10 threads, 0 markers
   * - routed and extracted, flow margins
     - -51.7 ps
     - -10.9 ps
     - axi_aclk crossings -51.7 ps from their margin, -15.8 after the balance (8 buffers faster)

The routed ECO
--------------

The stage took 40 minutes. Its first round drew 8 port clock buffers and 2
clock slew repeaters, made 60 cells faster (2 failing setup endpoints left)
and 48 slower for hold, and routed its change with no marker:

.. code-block:: text

    FLW-0085 2 hold endpoints, 4 delay buffers, 31 nets routed again
    FLW-0082 119 threshold-voltage swaps

The second round, on the first round's extraction, balanced the axi_aclk
crossings again (-14.3 to -5.2 ps from their margin, 2 buffers slower), moved
two port registers to new port clock buffers and ended with

.. code-block:: text

    FLW-0085 0 hold endpoints, 0 delay buffers, 4 nets routed again
    FLW-0082 43 threshold-voltage swaps
    worst slack max -3.1
    worst slack min 0.1

with the flow's margins (45 ps on the crossings). The two shift-mode rounds
listed 9 cells below 5 ps of shift hold and slowed none, since functional
setup would fall (``u_road_merge/arbiter_data[19]`` to -6.7 ps).
