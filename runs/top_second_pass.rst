Top placement with the revised event logic
==========================================

The top was synthesized and placed from the RTL with 8-bit event numbers and
the 128-entry end-report table (:doc:`rtl_event_rules`), on the partition's
placed views of run E3, 6 threads, SS, ideal clocks and placement parasitics.

Run 14: the table read in one cycle
-----------------------------------

The first placement missed by 289.7 ps, with 427 failing endpoints::

    u_road_merge/report_event[0] -> u_road_merge/purge_full[2]     -289.7 ps
      30 buffers in series (load_slew*) carry the select to the 2,048 table flops
    u_road_merge/gen_table[*].stored[*]                           down to -102.6 ps
      the summed end report fans out to 128 entries in the cycle it is added up

The table is read once per close report, in event order, so the entry needed
next is known before the report arrives. The read now takes two registered
steps from a counter of the next report's event: one entry from each group of
eight, then the group. An entry written in the cycle before its use (only at a
close delay of 1) is taken from a copy of the last write. The summed end report
is registered before it fans out, one cycle before the write. The end-of-event
word leaves at the same cycle as before.

After that change the worst path was ``u_bank7/drop_valid`` through the OR of
24 partition pins in ``merge_empty`` into ``u_cfg_master/idle`` (-92.4 ps,
TNS -112.3 ps). A road or report at a partition's pins always comes with that
partition's ``cfg_idle`` low, since ``cfg_idle`` is registered from the same
pipeline and output registers. The pins were therefore taken out of
``merge_empty``, which leaves ``idle`` unchanged in every cycle. A mutant that
dropped one of these pins survived the first RTL's mutant run for the same
reason.

Run 15: result
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 12 (first RTL)
     - run 15
   * - worst setup, all groups
     - -18.5 ps
     - -26.9 ps (``rst_n`` to ``u_axi_slave/s_axi_bresp[0]``)
   * - worst setup, clk group
     - not kept
     - -11.2 ps (``u_bank3`` configuration read data into ``u_cfg_master``)
   * - TNS
     - -278.7 ps
     - -44.2 ps
   * - hold (ideal clocks)
     - +40.6 ps
     - +39.8 ps
   * - merge loop
     - +4.9 ps
     - +50.6 ps
   * - partition roads into the arbiter
     - -0.4 to +44.6 ps
     - +8.3 to +108.4 ps
   * - top logic cells
     - 10,929
     - 15,918
   * - SLVT share of the top's cells
     - 8.0%
     - 2.0%

The target for this stage was no worse than -44 ps with ideal clocks. The
``rst_n`` path into the AXI registers is the one that run 12 left as well: the
core reset's 400 ps input budget, its synchronizer and the fan-out into the
``axi_aclk`` domain. The top grew by about 5,000 cells, most of them the
table's 2,048 flops, its clock gates and its read multiplexers. The clock tree
and routing of this placement were not run in this pass.

Run 16: clock tree and global route
-----------------------------------

The tree stage read the partition's views written after its own tree (slow
insertion 416.6 ps), 6 threads. The partition trunk now starts from a root
buffer below the ``clk`` port, beside the register tree's root::

    partition trunk starts below the clk port at x 427.404 um
    clock_register_root: 8 delay buffers, +13.8 ps from balance
    top registers: mean clk arrival 818.8 ps; partition insertion 416.6 ps; pin target 402.2 ps
    clock_tap_u_bank0 .. u_bank7: 1 to 5 delay buffers, -5.0 to +16.7 ps from balance

.. list-table::
   :header-rows: 1

   * - stage
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
   * - after the tree and its repair
     - -59.9
     - -568.9
     - -9.6 (FF)
     - not run
   * - global route, before repair
     - -100.8
     - not kept
     - -53.3
     - 0
   * - global route, after repair (538 hold buffers)
     - -77.3
     - -561.6
     - +1.2
     - 0

The layer adjustments left no overflow (6.8% of the resources used). The
worst paths after repair cross between ``axi_aclk`` and ``clk`` into
``u_cfg_master`` (``cfg_valid``, -77.3 ps; the window-base clock gates, -45.1
ps) and reach ``u_bank3/scan_in[0]`` (-43.0 ps). The top's registers sit at
819 ps, nearly a cycle, because the register tree waits for the partitions'
insertion behind a 400 ps trunk, so the 5% derates act on long unshared
branches between the two clocks. The next tree should shorten the trunk (its
repeaters on M7 and fewer of them) before the top is detailed-routed. This run
was not detailed-routed.

Run 16: first iteration of detailed routing
-------------------------------------------

Detailed routing of run 16 was started (6 threads) to see whether the new
layer adjustments help it converge. The first iteration ended worse than run
13's, and the run was stopped there::

    Completing 50% with 3799 violations.
    Completing 100% with 6139 violations.
    [INFO DRT-0199]   Number of violations = 9213.
    Viol/Layer     M2     M3     M4     M5     M6
    Recheck      1503   1073    382     83     21
    eolKeepOut   1542    289    637     72     79
    Metal Spac.   162    575    237    127    336
    Short         492    287    224     59     57

Run 13 had 6,409 violations at the same point. The global route had no
overflow in either run, so the guides alone do not explain it: the markers
must be located (the router writes them only at its end) before the next try.
The partition pins stand on the M5 track grid (checked on run 13's
floorplan: every pin centre is a whole number of 48 nm pitches from the grid
origin), so the track offset suspected in :doc:`top_cts_route` is not the
cause.
