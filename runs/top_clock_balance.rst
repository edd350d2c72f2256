Top clock balance and partition port margin
===========================================

Run 27's tree stage put 5,745 hold buffers into the top by its log (5,223 stay
in its ``cts.odb``), about a fifth of the top's logic cells, and its sign-off
left +0.16 ps of setup on ``u_cfg_master/cfg_wdata[23]`` into
``u_bank0/cfg_wdata[23]``. This record finds where that hold comes from,
changes the balance of the top's tree, and gives the top a setup margin at
the partition ports for the functional ECO. The trials ran the tree stage and
the global route on a copy of run 27's placed top, with the partition's routed
views of run 27, at 4 threads (``/var/cache/pr_engine/top_clock``).

Cause
-----

We repeated run 27's tree without its timing repair and sorted the hold misses
(slack below 0, placement parasitics) by start and end::

    misses, SS / FF                      866 / 1,761
    top register into a scan input        710 / 1,186   worst -83.6 / -81.8 ps
    partition output into a top register  137 / 305     worst -40.6 / -42.3 ps
    axi_aclk register into clk            13 / 114      worst -27.4 / -68.6 ps
    clk register into a data input        0 / 147       worst -38.7 ps (FF)

Two causes stand out.

- Scan hops inside the top. The tree builder counted each clock gate with its
  gated tree and put all 173 gates on a macro tree of their own (clusters of
  four over 384 um), beside the tree of the free registers. A hop from a
  gated register to a free one then shared only the root, with 200 to 300 ps
  of each clock path apart at FF, and the free leaves reached 755 ps at SS
  against 663 ps for the earliest gated register. The skew and the 5%
  derates on those paths made most of the misses. In ``u_road_merge`` alone
  2,102 hold buffers sit on scan inputs.
- The partitions were early. Their port registers (pin arrival plus the
  port-register latency of the views, 306.9 ps at SS and 206.1 ps at FF) came
  17 to 81 ps before the top's registers that exchange data with them at SS.
  The tree had balanced the taps against a mean of 631.8 ps that it measured
  after adding a root delay buffer and before estimating its wire; legalized
  and estimated, that mean was 704 ps. The root's single BUFx4 was worth about
  40 ps, more than the 16 ps window, so the settling loop swung between one
  and no buffer and ended on an unmeasured state. The early partitions also
  cost the setup of paths into them, such as the ``cfg_wdata`` path that
  sign-off passed by +0.16 ps.

Fix
---

In ``flow/scripts/top_cts.tcl``:

- Each partition is balanced against its own neighbour registers in the top,
  at SS, with the port-register latency that the view gives for the corner
  (``bank_insertion`` in ``top_stage_setup.tcl`` now reads the file of any
  corner, and ``stages.mk`` lists the fast one too).
- The settling loop keeps the buffer count nearer balance when one buffer
  overshoots the window, and ends legalized and measured. The taps are
  settled last, twice, after the root and ``axi_aclk`` buffers.
- ``axi_aclk`` is balanced on the mean of its SS and FF errors.
- The constraints are read again before the timing repair, on the finished
  tree and with the partitions clocked, followed by the flow's margins.

The insertion is read from the views beside the libraries and every delay is
measured on the database, so a rebuilt partition with a few ps more or less
insertion is met as it is.

With the change, the misses on partition outputs before repair fell from 137
and 305 (SS and FF) to 1 and 23, and the tree's hold buffers from 5,223 to
4,778. The scan hops are unchanged, and they are what is left (below). Global
route ended at +4.9 ps of setup with the partition margin in place, where run
27 ended at -0.6 ps without it, and it added 233 hold buffers.

The partition is balanced at SS and not on the mean of both corners. Its tree
speeds up less from SS to FF than the top's trunk and pads, so a balance on
the mean (trial A) left the far partitions 35 ps early at SS, and global
route then missed the broadcast into them by 43.6 ps
(``u_bank7/hit_offset[2]``). Balanced at SS, the partitions come up to 20 ps
late at FF, which costs only hold into them (about 75 ps there).

Scan hops, tried and not kept
-----------------------------

Two further changes went at the scan hops (trials A and B): the clock gates
on the register tree as plain sinks (``clock_tree_synthesis
-no_insertion_delay``), so that gated and free registers share the tree down
to its leaves, and a leaf trim that delayed every leaf of clk registers more
than 10 ps earlier than the 90th percentile of the leaves, with BUFx4 buffers
in front of its registers (603 buffers, leaves from 457 to 611 ps brought to
551 to 607 ps, mean of SS and FF). Together they took the hold buffers from
5,223 to 3,804. Global route of trial B then ended at -33.6 ps of setup on
the round-robin arbiter (``u_road_merge/above_last[2]``), where run 27 ended
at -0.6 ps, so they were left out. Either change alone did not help: the leaf
trim with the gates on their own tree left 5,074 hold buffers (``fix1``), and
the gates on the register tree without the trim put the gated leaves up to
150 ps after the free ones, with scan misses of -155 ps at SS (``fix4``,
stopped before its repair ended).

Most of the remaining hold buffers sit on scan inputs in ``u_road_merge``,
where consecutive flops of a chain hang from different leaves. With the top's
registers at about 470 ps at FF, so that they meet the partitions' insertion,
150 ps or more of each clock path lies below the last common buffer, and the
derates on it alone take about 15 ps of a hop that has about 36 ps of clock
to output. Stitching the chains after the tree in leaf order would remove most
of these hops. That is a change to the scan stage and was not made.

Results
-------

From run 27's placed database; run 27's own tree stage ran at 14 threads, and
its tree repeats at 4 threads line for line. Trial A balanced on the mean of
both corners, with the clock gates on the register tree and the leaf trim
(``fix3``); trial B is the same balanced at SS (``fix7``); the last column is
the change as it stands (``fix8``). Slack is on placement parasitics at the
tree and on global-route parasitics after it, with the flow's constraints,
which in the trials include the partition margin below.

.. list-table::
   :header-rows: 1

   * - figure
     - run 27
     - trial A
     - trial B
     - change
   * - partition port registers against their neighbours, SS
     - -81.3 to -16.9 ps
     - -34.6 to +2.5 ps
     - -11.0 to +14.8 ps
     - -14.9 to +12.6 ps
   * - the same at FF
     - -44.2 to +11.6 ps
     - -2.4 to +19.9 ps
     - -2.8 to +26.2 ps
     - +3.3 to +19.5 ps
   * - ``axi_aclk`` registers against their clk neighbours, SS / FF
     - +1.4 / -46.0 ps
     - +20.7 / -29.4 ps
     - +33.3 / -25.3 ps
     - +27.4 / -30.8 ps
   * - hold misses before repair, SS / FF
     - 866 / 1,761
     - 488 / 1,028
     - 470 / 1,003
     - 717 / 1,419
   * - of which scan hops
     - 710 / 1,186
     - 401 / 879
     - 401 / 879
     - 710 / 1,186
   * - of which partition outputs
     - 137 / 305
     - 60 / 84
     - 35 / 67
     - 1 / 23
   * - hold buffers in ``cts.odb``
     - 5,223
     - 3,847
     - 3,804
     - 4,778
   * - clock delay buffers (leaves, taps, roots)
     - 26
     - 645
     - 636
     - 41
   * - setup after the tree's repair, WNS / TNS
     - -47.7 / -127.3 ps
     - -27.4 / -425.3 ps
     - -24.8 / -192.7 ps
     - -21.2 / -228.5 ps
   * - hold after the tree's repair
     - +8.3 ps
     - +7.7 ps
     - +7.1 ps
     - +4.8 ps
   * - global route, first estimate, setup / hold
     - -102.8 / -41.2 ps
     - -86.3 / -1.2 ps
     - -84.7 / -3.4 ps
     - -110.7 / -32.7 ps
   * - global route after repair, setup / hold
     - -0.6 / +10.0 ps
     - -43.6 / +4.0 ps
     - -33.6 / +9.9 ps
     - +4.9 / +9.6 ps

The repair's own count (RSZ-0032) is not what stays in the database: it
printed 5,745 for run 27 and 1,273 for a trial whose database holds 5,074
hold buffers, so the table counts the ``hold*`` instances.

Partition port margin
---------------------

The margin is derived in the specification (Timing budgets, Partition port
margin): 5.6 ps of possible change to one port arc, rounded up to 10 ps. The
flow's own constraints (``constraints/pr_engine_flow.sdc``, read by
``add_flow_margins`` in every stage after the tree) give the partitions' clk
pins and the 1,135 top registers and clock gates that capture a partition
output 35 ps of setup uncertainty instead of 25 ps. A pin's uncertainty
replaces its clock's, so the file sets the hold uncertainty of 8 ps again.
Sign-off's constraints are unchanged.

Worst slack on the partition paths of the change after the tree's repair, at
SS on placement parasitics, with sign-off's constraints::

    into the partitions    +13.1 ps (u_cfg_master/cfg_wdata[29] into u_bank0)
    out of the partitions  -11.3 ps (u_bank0 into u_road_merge/arbiter_data[17])

Global route then repaired the whole top to +4.9 ps of setup with the margin
in place, so every partition path has at least +14.9 ps there on sign-off's
constraints. In run 27's tree the path into ``u_bank7/hit_offset[2]`` had
+1.1 ps at the same point.

What was not checked
--------------------

- The detailed route, the routed ECO, the final reports and sign-off were not
  run on the change. The trials stop at global route.
- Hold buffers are still about a fifth of the top's logic cells. The goal of
  hold buffers as the exception is not reached, and needs the scan chains
  stitched in leaf order after the tree.
- The margin was met at global route (+4.9 ps with it), but not after the
  tree's own repair (-11.3 ps on sign-off's constraints out of ``u_bank0``,
  placement parasitics). Whether it holds through detailed route and the
  routed ECO is for the rebuild to show.
- At FF the partitions are 3 to 20 ps late against their neighbours, and
  ``axi_aclk`` is 31 ps early against its clk neighbours. Hold into the
  partitions and on the crossings was repaired, but the balance itself is
  made at one corner.
- Whether the ECO partition's views move a port arc by no more than the
  5.6 ps derived is an estimate until those views exist.
