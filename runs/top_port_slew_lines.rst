Run 35: a delay line in place of the slew repeater on a port register
====================================================================

Run 34 (:doc:`top_channel_rows`) failed sign-off's ``clocks`` on one port
register, ``u_hit_filter/input_superstrip[11]``, 54.6 ps after the clock's
mean at SS and 45.5 ps at TT, against 44.4 ps (5% of the period). Its clock
pin ends 184 um of leaf wire from ``clkbuf_leaf_3_clk_regs`` and read 70.0 ps
of slew at SS there; ``eco_hold`` gave it a clock slew repeater, which put
33 ps on its clock. Read on run 34's final extraction at SS:

.. code-block:: text

    clkbuf_leaf_3_clk_regs/Y                        588.3 ps
    clock_repeater_h_0/A  (92 um from the driver)   596.7 ps
    clock_repeater_h_0/Y                            636.8 ps
    input_superstrip[11]/CLK                        641.8 ps   mean 587.2 ps
    before the repeater (eco_ports' report)         +21.1 ps from the mean

Change (commit b549483): ``eco_ports`` draws a delay line for a port
register whose clock pin is over 62 ps of slew at SS (sign-off allows 60 ps
at TT, which reads about 0.95 times SS), whatever its offset, and takes the
best line if it ends within 36 ps of the mean. ``eco_hold`` leaves port
registers out of its slew repeaters and warns for one still over the limit.
``port_registers`` and ``pin_offsets`` moved to
``flow/scripts/top_port_registers.tcl``, which both stages read.

Every stage up to the routed ECO kept its inputs, so run 34's databases in
the same build folder were reused; ``eco_ports`` and the stages after it ran
again:

.. code-block:: text

    make -f flow/pr_engine/stages.mk THREADS=10 ENGINE_CPUS=0-9 BANK_VIEWS=build/pr_bank \
        BANK_LATE_VIEWS=build/pr_bank/views final-report-pr_engine

Delay lines and the hold stage
------------------------------

The first round of ``eco_ports`` read two registers to move:

.. code-block:: text

    FLW-0142 u_hit_filter/input_superstrip[11]$_DFF_P_/CLK: 70.0 ps of clock slew at SS, 21.1 ps from the mean
    FLW-0131 180 port registers; 2 more than 36.0 ps from their clock's mean or over 62.0 ps of clock slew
    FLW-0134 line 0: u_hit_filter/input_layer[2]$_DFF_P_/CLK on 14 stages from clock_trunk_116028_3_net at (128.1, 198.3), 15 um away; 35.1/36.4 ps to 5.3/-7.2 ps at SS/FF
    FLW-0134 line 1: u_hit_filter/input_superstrip[11]$_DFF_P_/CLK on 2 stages from port_line_net_p1_0_11 at (128.4, 198.4), 56 um away; 21.1/24.5 ps to 20.6/4.7 ps at SS/FF
    FLW-0137 16 delay-line buffers, 5 hold buffers, 27 nets routed again

``input_layer[2]`` (36.4 ps at FF, over the stage's 36 ps) was not moved in
run 34, whose record reads no register over 36 ps; its round-1 report was
overwritten by this run, so the difference was not traced. The change
routed with 0 violations in 14 minutes at 10 threads. The second round, on
the first round's extraction, found nothing to move (``FLW-0131 ... 0
more``), and ``eco_hold`` found no clock pin over 62 ps and no hold
endpoint below its margin (``FLW-0140``). On the second round's extraction
the two registers read +18.2/+0.1 ps (``input_layer[2]``) and +25.4/+4.4
ps (``input_superstrip[11]``, 12.6 ps of slew) from the mean at SS/FF; the
worst port register is ``u_road_merge/gen_buffer[1].gen_entry[2].stored[18]``
at +28.7 ps, and the worst port register's clock slew is 52.3 ps at SS.

Final report with the flow's margins: setup +5.0 ps at SS, hold +4.3 ps at
FF, merge loop +25.2 ps, bank road +9.6 ps (``u_bank1``), as in run 34.
``scripts/channel_cells.tcl`` on the final top: 1,515 cells in the centre
channel (1,134 taps, 381 buffers and repeaters) and 37,801 fillers; the
other channels hold none. The lines lie in the west end zone.

``scripts/cell_split.tcl`` on run 34's routed partition and this run's final
top (fill and decap left out); the whole design is eight partitions and the
top:

.. code-block:: text

    cells      partition   top     whole design
    logic        26204   16623       226255
    spare         1392       0        11136
    clock          761    1322         7410
    hold          5254    4113        46145
    repair        1142    3091        12227
    tap           8043    9592        73936
    total        42796   34741       377109

Sign-off
--------

``signoff run signoff/pr_engine.toml -D bank_views=build/pr_bank/views -j 8
--record`` (cores 0 to 7) and, beside it, after ``eco-gds-pr_engine``,
``signoff run signoff/pr_engine_eco.toml -j 5 --record --out
build/signoff/pr_engine_eco`` (cores 8 to 14), on the partitions' sign-off
runs of run 34:

.. code-block:: text

    SIGNOFF PASS pr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pr_engine_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. code-block:: text

    port_skew/func/SS/clk: 0.028737 ns (at most 0.044444), u_road_merge/gen_buffer[1].gen_entry[2].stored[18]$_DFF_P_/CLK at 0.6159, mean 0.5872; 0 of 64 port registers over
    port_skew/func/TT/clk: 0.02452 ns (at most 0.044444), u_hit_filter/input_superstrip[10]$_DFF_P_/CLK at 0.4776, mean 0.4531; 0 of 64 port registers over
    slew/func/TT: 50.48 ps (at most 60), u_road_merge/report_count[62]$_DFF_P_/CLK; 0 of 4237 pins over

Figures (``runs/signoff.csv``): setup +5.04 ps, hold +4.31 ps, 25,149 cells
placed at the top, 79.7% utilization, 1,013 mW, IR drop 1.96%. The run with
``--record`` gave ``pr_engine_eco`` its first rows. Each took about 80
minutes, drc most of it.

The mutation run of the revised top lists a survivor that no test caught:
``'update_valid & quorum[4]' inverted in 'update_valid & quorum[4] &
~quorum[3]'`` in ``u_bank6.g_slot[3].u_slot.late_enable`` (run 34's draw
listed it too). It fires a pattern a second time when a hit on layer 0 or 1
passes an ordinary quorum. No test ran a bank past an ordinary quorum on a
low layer; the bank-level mutation run did not draw this mutant.

The revised bench's ``eco_past_quorum`` (commit 3067768) puts pattern 0 of
word 41 in every slot of every bank on layers 0 to 4 and runs quorum 2 and 3
with both low layers after the quorum, in either order: 256 roads, each
once. Built with Verilator beside the revised RTL it passes; with the mutant
in every slot's ``late_enable`` it fails:

.. code-block:: text

    eco_past_quorum: 3841 cycles, 4 events, 256 roads fired, 256 sent, 0 dropped, largest latency 76
    BENCH PASS

    BENCH FAIL: edge 3544: road of event 3 (bank 7 slot 3 word 41 pattern 0) sent twice
    BENCH FAIL: edge 3548: event 3: 64 roads fired, 64 sent, but 58 reported dropped
    BENCH FAIL: 28 failures

The partition's and the revised top's sign-off were then run again with that
bench (section Sign-off with the new test).

Sign-off with the new test
--------------------------

With ``eco-sources`` made again from commit 3067768, ``signoff run
signoff/pr_bank_eco.toml -j 8 --record`` and then ``signoff run
signoff/pr_engine_eco.toml -j 8 --record`` (cores 0 to 7):

.. code-block:: text

    SIGNOFF PASS pr_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pr_engine_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Their figures equal the rows already in ``runs/signoff.csv``. The revised
top's mutation run now lists one survivor, the write-mask mutant of
``pr_bank_slot.sv`` line 51 listed in the README; the ``late_enable`` mutant
is caught. ``make check`` passed 7 of 7 on commit 3067768 in a fresh
worktree with an empty build folder (about 25 minutes).

Own checks
----------

On the final netlists, base partition (``build/own``):

.. code-block:: text

    PASS flat_timing engine: worst setup +5.0 ps (func slow), worst hold +4.3 ps (func fast), 757 s; clk/axi_aclk crossings worst +5.5 ps (clk to axi_aclk hold at slow)
    PASS xprop engine: 6 control outputs known in all 40 cycles after 8 reset cycles (45 s)
    PASS slvt_share engine: pr_bank 8.3% (2892 of 34753), pr_engine own 4.1% (1021 of 25149), full design 8.0% (24157 of 303173), limit 25%
    PASS clock_report engine: utilization 8.0%, built tree on clk, axi_aclk, routed and extracted
    PASS scan_shift engine: 17 chains, 35269 flops, lengths 136 to 2197, every chain exact (476 s)
    PASS netlist_rate: latency 13 cycles (limit 13), rate 1.000 hits per cycle (limit 1.0), build 1697 s, total 1703 s

With the revised partition:

.. code-block:: text

    PASS flat_timing engine: worst setup +5.0 ps (func slow), worst hold +4.3 ps (func fast), 812 s; clk/axi_aclk crossings worst +5.5 ps (clk to axi_aclk hold at slow)
    PASS scan_shift engine: 17 chains, 35285 flops, lengths 136 to 2198, every chain exact (534 s)
    PASS netlist_rate: latency 13 cycles (limit 13), rate 1.000 hits per cycle (limit 1.0), build 2637 s, total 2641 s

The crossing slacks are run 34's within 2 ps (clk to axi_aclk setup +62.2
ps, hold +5.5 ps at SS and +6.9 ps at FF; axi_aclk to clk setup +22.2 ps,
hold +118.9 ps at SS and +31.3 ps at FF), so the Integration notes' offset
figure stands. Loop slack (``scripts/loop_slack.tcl``): merge loop +25.2
ps, bank road +9.6 ps (+9.5 ps on the revised partition's views).

Layout
------

.. figure:: ../doc/images/pr_engine_route_run35.png

   Run 35's final top as streamed (``flow/scripts/top_routed_image.py``).
   The README's floorplan picture is run 35's too
   (``flow/scripts/top_floorplan_image.py``, ``make top-picture-pr_engine``).
