Run 30: both levels rebuilt, the top's routed ECO finished
==========================================================

The build folder of run 29 was lost with its machine, so both levels were
built again from the committed flow in an empty build folder, with the
commands of run 29 and the same thread counts:

.. code-block:: text

    make THREADS=8 abstract-pr_bank gds-pr_bank views-pr_bank
    make -f flow/pr_engine/stages.mk THREADS=7 ENGINE_CPUS=8-14 BANK_VIEWS=build/pr_bank report-pr_engine
    make -f flow/pr_engine/stages.mk THREADS=10 ENGINE_CPUS=0-9 BANK_VIEWS=build/pr_bank \
        BANK_LATE_VIEWS=build/pr_bank/views final-report-pr_engine

Partition
---------

The partition took 49 minutes to its views and came out as in runs 28 and 29.
``signoff run signoff/pr_bank.toml -j 2 --record`` (47 minutes) ended in
``SIGNOFF PASS``::

    figures: ... synth_cells=24764 die_area_um2=32256 power_mw=125.89
      setup_slack_ns=0.020368 hold_slack_ns=0.011058 timed_endpoints=20334
    SIGNOFF PASS pr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks at the partition all passed on run 30::

    PASS scan_shift bank: 4 chains, 3879 flops, lengths 969 to 970, every chain exact (13 s)
    PASS xprop bank: 7 control outputs known in all 40 cycles after 8 reset cycles (4 s)
    PASS slvt_share bank: pr_bank 8.3% (2892 of 34753), limit 25%
    PASS clock_report bank: utilization 58%, built tree on clk, routed and extracted

Top up to routing
-----------------

Placement, tree, global route and detailed route repeated run 29 exactly: the
tree stage put in 3,684 hold buffers, global route ended at -38.0 ps setup and
+8.7 ps hold with the flow's margins, and the detailed route ended with 0
violations (104 minutes at 10 threads beside the partition's sign-off, 29.2 GB
peak). Before the ECO the routed top reads -27.1 ps setup and -35.0 ps hold.

Routed ECO
----------

Two faults of the ECO were found and fixed on this database.

- **The port register search missed the bus registers.** It matched clock
  pins by name, and the names from the timing paths and from the clock
  measure differ in the escaping of bus indices. Keyed by the pins' database
  terminals, the search finds all 64 port registers of clk (and 116 of
  axi_aclk), as sign-off counts them. A structural search through the port
  cones, as the partition's tree uses, finds the same 180. On the routed,
  extracted top 23 of them lay more than 30 ps from their clock's mean at SS,
  the hit input registers of ``u_hit_filter`` up to 101.8 ps late:

  .. code-block:: text

      u_hit_filter/input_superstrip[11]$_DFF_P_/CLK   clk   101.8
      u_hit_filter/input_eoe$_DFF_P_/CLK              clk    98.9
      u_hit_filter/input_valid$_SDFF_PN0_/CLK         clk    75.4
      u_road_merge/above_last[7]$_SDFFE_PN0P_/CLK     clk    67.0
      u_hit_filter/input_layer[1]$_DFF_P_/CLK         clk    60.5

  Ten new clock buffers (``port_clock_N``) now feed them from higher tree
  nets, which brought every port register within 30 ps of the mean before
  the route, for example ``port_clock_0: 7 registers of clknet_leaf_0_clk_regs
  from clknet_3_3_1_clk_regs, offset 98.9 to 9.7 ps``. The leaf buffer
  ``clkbuf_leaf_0_clk_regs`` was left without loads and is removed, after the
  router first stopped on its output pin (DRT-0222).

- **Nets left unrouted.** The incremental global route gave no guides to six
  of the ten new port clock nets, although their pins had been taken off and
  put back while it was open, and the detailed route then passed them by
  without a message. Two more rounds of marking and routing left the same six
  nets without wires. This is the fault that stopped run 29's ECO. Each
  rerouted net still without guides after the global route now gets one box
  over its pins on M1 to M5; with those, the route ended with 0 violations
  after three iterations and no net unrouted::

      [INFO FLW-0088] 6 rerouted nets without guides were given a box over their pins
      [INFO FLW-0085] 8 hold endpoints, 18 delay buffers, 51 nets routed again

The rest of the ECO moved 9 axi_aclk balance buffers faster (worst crossing
check -40.0 to -5.8 ps from its margin), 57 cells faster for setup, 76 cells
slower for hold and 11 leaf buffers faster, 153 threshold-voltage swaps in
all. It ended at +1.0 ps setup and +0.8 ps hold with the flow's margins,
before the new nets were extracted.

Final reports
-------------

The final stage's own extraction tells a different story from the ECO's
estimate. ``final_func.txt`` (flow constraints, both corners)::

    slow setup worst slack: -6.2     u_axi_slave/u_read_data_gate/u_icg/ENA (from rst_n)
                            -3.9     u_bank0/cfg_wdata[27]
    fast hold worst slack:  -21.4    u_hit_filter/input_superstrip[7]$_DFF_P_/SI
                            -8.2     u_road_merge/group_entry[79]$_DFF_P_/D

The ECO judged the moved registers on their new clock nets without wires,
``input_superstrip[7]`` at +28.6 ps from the mean at SS. Routed, its scan input
from ``u_road_merge/report_count[28]`` misses hold by 21.4 ps at FF, and a few
``group_entry`` registers miss by up to 8.2 ps. The ECO needs a second round on
its own extraction (``eco.spef``) after the route of its new nets; that round
does not exist yet. The shift-mode rounds of this ECO re-read ``route.spef``
after each swap (fixed since), so they did not see the new nets' wires either.

The loop slacks on the final top (``scripts/loop_slack.tcl``, SS, flow
constraints) are +21.8 ps for the top merge loop and +12.6 ps for the bank
road into the arbiter, both into ``u_road_merge/above_last[7]``.

A probe session on the final database and its extraction, with the flow's
constraints and margins, ran the ECO's swap rounds once more: setup rounds
made 47 cells faster and left -26.2 ps (rst_n into the read data clock gate
of ``u_axi_slave``, with the flow's 45 ps crossing uncertainty), and the hold
rounds found 35 endpoints below 5 ps at FF and no cell they could slow
without costing setup. Swaps alone therefore do not mend these misses; the
second round needs hold buffers and a routed change, as the first round had.
The probe wrote nothing back.

Top sign-off
------------

``signoff run signoff/pr_engine.toml -D bank_views=build/pr_bank/views -j 10
--record`` took 50 minutes and ended in ``SIGNOFF FAIL``: 19 passed; failed
gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack,
clocks. Most of them have one cause. The ECO named each new clock buffer and
its net alike (``port_clock_N``), and the netlist that sign-off writes then
does not read::

    ERROR: Cannot add cell `\port_clock_0' because a signal with the same name
    was already created

This stopped rtl, structure, crossings, equiv, gatesim, power and ir, and the
ten nets had no parasitics (``parasitics``), so their registers' clock
arrivals are not the routed ones, and port skew (21 of 64 port registers over
44.4 ps, ``u_hit_filter/input_valid`` at +96.1 ps at SS) cannot be judged from
this run. The nets are now named ``port_clock_net_N``. The remaining misses
are real:

.. code-block:: text

    setup/func/SS: -3.9 ps, u_cfg_master/cfg_wdata[27]$_DFF_P_/QN to u_bank0/cfg_wdata[27]
    hold/func/FF: -23.1 ps, hit_superstrip[7] to u_hit_filter/input_superstrip[7]$_DFF_P_/D;
                  23 of 9324 endpoints miss
    slew/func/TT: 73.1 ps (at most 60), u_road_merge/end_index[0]$_DFF_P_/CLK; 3 of 4238 pins

The figures row of this run is in ``runs/signoff.csv``. Flat timing and the
own checks at the top were not run.
