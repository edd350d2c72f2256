ECO-ready base: run 28
======================

Run 28 builds both levels from the ECO-ready base (:doc:`eco_patch_fit`) in a
new, empty build folder: the partition at 8 threads, the top's placement at 7
threads and the top from the tree on at 14 threads. The partition's inputs
are those of commit ae7fb6e, which is the netlist freeze.

Partition
---------

The partition took 50 minutes to its GDS with three helper jobs beside it on
the machine. Global route had no overflow and -0.16 ps of setup before
detailed route; detailed route ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - figure
     - run 27 (first sign-off base)
     - run 28 (ECO-ready base)
   * - cells at synthesis
     - 25,915
     - 24,764
   * - standard cells, final report (no taps or fill)
     - 35,556
     - 34,625
   * - spare gates
     - 816
     - 1,264
   * - setup at SS, sign-off
     - +1.6 ps (an input port)
     - +20.4 ps (``update_newly``, the bitmap update loop)
   * - hold, sign-off
     - +5.5 ps at FF
     - +11.1 ps at TT, +12.0 ps at FF
   * - paths through the fire nets, SS
     - +41.2 ps (a queue clock gate)
     - +216.8 ps (full count), +26.8 ps over the 190 ps margin
   * - utilization, routed
     - 58%
     - 57.9%
   * - IR drop
     - 0.81%
     - 0.69%
   * - power (sign-off, typical)
     - not kept
     - 125.9 mW, of it 114.8 mW in the SRAMs

Sign-off: the first run passed 28 checks and failed only ``record``, because
the recorded figures were those of run 27 (setup, cells at synthesis and
wire length differ). A second run with ``--record`` ended in::

    SIGNOFF PASS pr_bank: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

By ``scripts/cell_split.tcl`` the routed partition holds 26,204 logic cells,
1,392 spare gates with their tie cells, 761 clock-tree cells, 1,142 repair
buffers, 5,254 hold buffers and 8,043 tap cells, 42,796 in all without fill.

The bench (15 of 15), coverage (lines 100%, branches 97.3%) and mutants (27
of 30, control 20 of 20) passed in both. The goal on the die area (32,256
um2) is met at 192 x 168 um.

Views
-----

The placed and post-tree views are now folded and have their earliest-arc
views (:doc:`abstract_fold`). The post-tree views time the clock on M5 wire,
as the tree was built: their mean arrival at the 178 port registers is 313.4
ps at SS, against 288.4 ps in the routed views. The routed views' clock to
``road_valid`` is 36 ps longer than run 27's (455 against 418 ps at 10 ps of
transition), since the register sits on a leaf 33 ps after the mean; the
partition still meets its own output budget by a wide margin.

Top
---

The top was placed once on run 28's placed views (10 minutes at 7 threads;
-69.2 ps at placement, ideal clocks, on ``rst_n`` into the AXI slave, as in
run 27) and taken through its tree and global route five times.

.. list-table::
   :header-rows: 1

   * - attempt
     - tree
     - after the tree's repair
     - global route
     - worst path at global route
   * - 28a
     - partitions balanced on their neighbours (:doc:`top_clock_balance`)
     - -61.7 ps, 4,012 hold buffers
     - -63.4 ps (stopped)
     - ``u_bank0/road_valid`` into ``u_road_merge/arbiter_data``
   * - 28b
     - as 28a, plus leaf delay buffers on registers that capture a
       partition output late, five rounds before repair
     - -26.5 ps, 4,552 hold buffers
     - -93.7 ps
     - broadcast ``u_spine_hit/hit_offset[1]`` into ``u_bank3``
   * - 28c
     - the delay after ``repair_design``, and the broadcast registers
       clocked from an earlier level of their tree
     - -14.7 ps, hold -56.3 ps: hold repair gave up (RSZ-0064, 261 buffers)
     - not run
     - 
   * - 28d
     - as 28c, the delay limited to three rounds and to registers with 35
       ps of hold at FF (145 registers delayed, 18 clocked earlier)
     - -26.0 ps, hold +7.4 ps, 3,684 hold buffers
     - stopped on GRT-0116 (congestion in an incremental route)
     - 
   * - 28e
     - as 28d (its tree reused); incremental routes may end congested,
       and a setup repair follows the pin-slew buffers
     - as 28d
     - -7.6 ps (clk), -38.0 ps (axi_aclk), hold +8.7 ps, 1 gcell over;
       routed with 0 violations: -61.3 ps setup, -69.2 ps hold
     - ``rst_n`` into ``u_axi_slave/u_read_data_gate``; in clk
       ``u_bank0`` into ``u_road_merge/arbiter_data[5]``; routed: see below

Slack is with the flow's margins: 10 ps on the partition ports and 45 ps of
uncertainty from clk to axi_aclk. The cause in 28a and 28b is the same: the
top's registers that launch into a partition hang from the late end of the
register tree and those that capture from a partition from an earlier part,
so that with the partitions balanced on the mean of all their neighbours both
directions miss. In 28b ``u_spine_hit/hit_offset[1]`` was clocked at 752.8 ps
at SS and the port registers of ``u_bank3`` at about 625 ps. At global route
11 partition inputs of ``u_bank3`` and ``u_bank7`` were over the views' 80 ps
transition (``hit_close_event[4]`` at 331 ps), against 2 in run 27, and the
buffers put there left those paths up to 30 ps worse, with no repair after
them. The paths out of the arbiter's registers had 366 to 673 ps to spare,
which the delay uses.

The delay before repair in 28b and 28c answered the slack of paths that
``repair_design`` had not yet buffered: 174 registers looked late, and five
rounds delayed some of them by five buffers, more than their hold allowed. In
28d the delay waits for ``repair_design`` and stops where a register's data
input has less than 35 ps of hold at FF.

In 28e the core clock was nearly met at global route and the AXI clock was
not: the reset path from ``rst_n`` through the centre channel into the AXI
slave's clock gates missed by 38 ps with the flow's crossing uncertainty
(20 ps more than sign-off's). Its detailed route then ran for 76 minutes at 14
threads and ended with 0 violations after 22 iterations (9128, 2192, 1932, 212, then down to
0). The routed ECO stage was stopped at its start, at the end of the
session. OpenSTA on the routed database, with its own extraction and the
sign-off constraints (no flow margins), reads at SS and FF::

    worst setup  -61.3 ps  u_axi_slave/request_valid into the window clock
                           gates of u_cfg_master (axi_aclk into clk)
    worst hold   -69.2 ps  u_axi_slave/s_axi_rdata[3] at SS, -35.0 ps at FF,
                           from u_cfg_master/response_data[3]
                           (clk into axi_aclk)
                 -28.4 ps  u_bank0 into u_road_merge/report_event[4] (FF)

The two worst paths cross between clk and axi_aclk. The tree's delay and
early-clock steps changed the clock of registers on the clk side of that
crossing (the response registers of ``u_cfg_master`` were among the 145
delayed ones) after ``axi_aclk`` had been balanced against them, and the
steps check the hold of a register's data input only. The cause is not
settled further. These figures are also not exact: the tree's new clock
buffers carry the names of their nets (``clock_buffer`` in ``top_cts.tcl``
names both alike), and reading this extraction's SPEF gave 1,001 warnings
that such pins were not found, so those clock nets went without parasitics.
The same naming serves ``core_reset_clock`` in run 27, whose sign-off passed;
whether its SPEF lost that net too was not checked.

Cells
-----

``scripts/cell_split.tcl`` on run 28 (the top at global route):

.. list-table::
   :header-rows: 1

   * - cells
     - partition
     - eight partitions
     - top
     - whole design
   * - logic
     - 26,204
     - 209,632
     - 16,428
     - 226,060
   * - spare gates and their ties
     - 1,392
     - 11,136
     - 0
     - 11,136
   * - clock tree
     - 761
     - 6,088
     - 1,289
     - 7,377
   * - repair buffers
     - 1,142
     - 9,136
     - 3,294
     - 12,430
   * - hold buffers
     - 5,254
     - 42,032
     - 4,658
     - 46,690
   * - taps
     - 8,043
     - 64,344
     - 9,592
     - 73,936
   * - total
     - 42,796
     - 342,368
     - 35,261
     - 377,629

The requirements estimate about 183,000 cells as placed. At synthesis the
design has 212,867 (eight times 24,764 and 14,755 of the top's own); the hold
buffers and the taps of ASAP7's rows come on top.

Not done
--------

The top's routed ECO, final stage, sign-off, flat timing and the project's
own checks were not run on run 28. The partition's sign-off
was not repeated after the ``--record`` run.
