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

Delay lines and the hold stage
------------------------------

``eco_ports`` found no port register more than 36 ps from its clock's mean
and drew no line (``FLW-0140 no delay line and no hold buffer: nothing to
route``). ``eco_hold`` put one clock slew repeater and two hold buffers:

.. code-block:: text

    FLW-0121 u_hit_filter/input_superstrip[11]$_DFF_P_/CLK: 70.0 ps of clock slew on clknet_leaf_3_clk_regs
    FLW-0122 clock_repeater_h_0 on clknet_leaf_3_clk_regs for 1 pins, 92 um from clkbuf_leaf_3_clk_regs
    FLW-0141 1 clock repeaters, 2 hold buffers, 6 nets routed again

Final report with the flow's margins: setup +5.0 ps at SS, hold +4.3 ps at
FF. ``scripts/channel_cells.tcl`` on the final top: 1,515 cells in the
centre channel (1,134 taps, 381 buffers and repeaters) and 37,801 filler
cells; the other channels hold none.

Sign-off
--------

``signoff run signoff/pr_engine.toml -D bank_views=build/pr_bank/views -j 8
--record`` (on cores 0 to 7) and, beside it, ``signoff run
signoff/pr_engine_eco.toml -j 5 --out build/signoff/pr_engine_eco`` after
``eco-gds-pr_engine``. Both fail ``clocks`` on one item; the first passes its 28 other checks (drc
and lvs among them), the second also fails ``record`` (``runs/signoff.csv`` has no row for ``pr_engine_eco``; a run with ``--record`` makes one). Setup +5.0 ps, hold
+4.3 ps, power 1,013 mW:

.. code-block:: text

    SIGNOFF FAIL pr_engine (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL pr_engine_eco (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults

.. code-block:: text

    FAIL  clocks       14 of 16 items passed
        fail port_skew/func/SS/clk: 0.054616 ns (at most 0.044444), u_hit_filter/input_superstrip[11]$_DFF_P_/CLK at 0.6418, mean 0.5872; 1 of 64 port registers over
        fail port_skew/func/TT/clk: 0.04548 ns (at most 0.044444), u_hit_filter/input_superstrip[11]$_DFF_P_/CLK at 0.4986, mean 0.4531; 1 of 64 port registers over

The register is the one that ``eco_hold`` gave a clock slew repeater: the
repeater made its clock late, and the stage does not time the port
registers' offsets again after it inserts repeaters. Its slew at SS (70.0
ps) is over the stage's own threshold (62 ps) but the limit is 60 ps at TT,
which sign-off's ``electrical`` and ``clocks`` pass. The next run must
either leave port registers out of the slew repeaters where their TT slew
meets the limit, or move the repeater's register back to the mean with a
port clock buffer, as ``eco_ports`` does, and time it again before routing.

The mutation run of the top draws ``reset_held`` stuck at 1 again, and
``test=reset_core_release`` catches it; the one survivor is the write-mask
mutant of ``pr_bank_slot.sv`` listed in the README.

Partitions and own checks
-------------------------

``signoff run signoff/pr_bank.toml -j 3 --record``: ``SIGNOFF PASS``, 28
checks. ``signoff run signoff/pr_bank_eco.toml -j 3 --record``: ``SIGNOFF
PASS``, 29 checks (levels N/A). Their figures equal ``runs/signoff.csv``.

On the final netlists, base partition:

.. code-block:: text

    PASS flat_timing engine: worst setup +5.0 ps (func slow), worst hold +4.3 ps (func fast), 613 s; clk/axi_aclk crossings worst +5.5 ps (clk to axi_aclk hold at slow)
    PASS xprop engine: 6 control outputs known in all 40 cycles after 8 reset cycles (37 s)
    PASS slvt_share engine: pr_bank 8.3% (2892 of 34753), pr_engine own 4.1% (1021 of 25147), full design 8.0% (24157 of 303171), limit 25%
    PASS clock_report engine: utilization 8.0%, built tree on clk, axi_aclk, routed and extracted
    PASS scan_shift engine: 17 chains, 35269 flops, lengths 136 to 2197, every chain exact (597 s)
    PASS netlist_rate: latency 13 cycles (limit 13), rate 1.000 hits per cycle (limit 1.0), build 1692 s, total 1696 s

With the revised partition:

.. code-block:: text

    PASS flat_timing engine: worst setup +5.0 ps (func slow), worst hold +4.3 ps (func fast), 724 s; clk/axi_aclk crossings worst +5.5 ps (clk to axi_aclk hold at slow)

The crossing slacks of the base run (functional mode, worst path each):

.. list-table::
   :header-rows: 1

   * - from, to
     - setup at SS
     - hold at SS
     - hold at FF
   * - clk to axi_aclk
     - +60.6 ps (``s_axi_bresp[1]``)
     - +5.5 ps (``s_axi_rdata[7]``)
     - +6.9 ps (``s_axi_rdata[28]``)
   * - axi_aclk to clk
     - +22.2 ps (``u_close_delay_gate`` enable)
     - +118.9 ps (``cfg_addr[0]``)
     - +31.3 ps (``cfg_addr[0]``)

So ``axi_aclk`` may come 5.5 ps after ``clk`` at the pins and 31.3 ps before
it (Integration notes, Clocks and resets). The check fails with both
crossings cut (``tests/cases/no_crossing.sdc``): each of the six crossing
slacks reads "unreadable".

Loop slack on the final top (``scripts/loop_slack.tcl``): merge loop +25.2
ps, bank road into the arbiter +9.6 ps (+9.5 ps on the revised partition's
views).
