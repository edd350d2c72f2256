Run 32: delay lines for the top's late port registers
=====================================================

Run 31's sign-off failed on the clocks check: 4 of the 64 port registers of
clk were 46 to 54 ps after the mean at SS and TT (limit 44.4 ps, 5% of the
period), and ``u_hit_filter/input_layer[0]`` had 95.9 ps of clock slew at TT
(limit 60 ps). Hold missed by 0.6 ps at FF on one path. This run keeps run
31's routed top and its two ECO rounds unchanged and adds one stage after
them, ``eco_ports`` (``flow/scripts/top_eco_ports.tcl``):

.. code-block:: text

    make -f flow/pr_engine/stages.mk THREADS=10 ENGINE_CPUS=0-9 BANK_VIEWS=build/pr_bank \
        BANK_LATE_VIEWS=build/pr_bank/views final-report-pr_engine

What the routed top needed
--------------------------

A probe on run 31's final database with sign-off's own SS and FF parasitics
gave the same four registers as sign-off: ``input_layer[0]`` at +53.8 ps, and
``input_superstrip[2]``, ``[4]`` and ``[14]`` at +49.2 to +49.8 ps.
``input_layer[0]`` sits at x = 119 um, by its port on the west edge, alone at
the end of 127 um of wire from ``wire16577`` (a BUFx16f at x = 246 um); the
other three hang on ``port_clock_r2_0``, which the ECO's second round fed
from the far end of ``net16577``, 110 um of wire from its driver. Every tree
net of the register tree near them arrives at or after the mean. The only
early nets there are the partitions' clock trunk (``clock_trunk_116028_2``
and ``_3``, 336 to 368 ps before the mean at SS), which passes along the
spine at y = 198 um.

The stage
---------

Each group of late port registers (more than 36 ps from the mean at SS or FF,
at most 8 registers within 30 um) gets a delay line: a chain of LVT BUFx4
that starts at a pin of a clk net near the group and ends in one buffer at
the group's centre. Its length is set from the timer's delay of one stage
(24.0 ps at SS) so that the group lands 12 ps after the mean. The timer times
the chain's cells; the wire from the source net's driver to the chosen pin is
measured on the extraction, and the new branch and leaf are counted at 0.25
and 0.3 ps/um. Swaps and hold buffers follow (below 3 ps at FF with the
flow's margins, capped by setup slack), and only the changed nets are routed
again, every other cell locked. The stage runs twice, the second round on
the first round's extraction.

Trials
------

Every trial started from run 31's ECO result (``eco.odb``), which the stage
keeps; trials 3 to 6 are committed states of the stage.

.. list-table::
   :header-rows: 1

   * - trial
     - what changed
     - result
     - outcome
   * - 1
     - one round, any routed tree pin within 60 um as a source
     - ``input_layer[0]``, ``[11]``, ``[12]`` and ``[2]`` on lines from the
       trunk (14 and 15 stages); two groups on 2-stage lines from
       ``clknet_3_3_0_clk_regs``; final report setup +3.7 ps, hold -4.3 ps
       at FF (flow margins)
     - sign-off stopped after LVS, with the second round written meanwhile
   * - 2
     - a second round on trial 1's extraction (scratch copy)
     - the 2-stage lines had come out 33 to 42 ps later than timed; the
       round moved those groups again, one of them to a pin of
       ``net16577``, which came out at +43 ps against +28 ps timed. Hold
       -4.3 ps at FF on ``scan_in[6]`` into ``u_road_merge/purge_full[14]/SI``
     - not taken further
   * - 3
     - source pins at most 8 ps of wire from their driver; a line's own nets
       count as sources in the session that draws them
     - 5 lines and 34 buffers in the first round, one group moved again in
       the second; final report setup +4.1 ps and hold -4.3 ps on the same
       scan input, which the second round read above its margin after its
       line
     - the hold stage was added
   * - 4
     - hold stage (``top_eco_hold.tcl``) on the lines' own extraction, no
       register moved: 2 hold buffers
     - final report setup +4.1 ps, hold +3.3 ps; flat timing passed (+3.8 and
       +3.3 ps). Sign-off passed slack (30 of 30) and failed clocks only on
       slew: 64.6 ps at TT on ``u_road_merge/report_count[28]/CLK``, 2 of
       4,238 pins over 60 ps
     - sign-off stopped after its clocks result; the stage got a slew step
   * - 5
     - clock pins over 62 ps at SS get a repeater halfway to their driver
       (``purge_pair_sum[2]`` 82 um and ``report_count[28]`` 77 um from
       theirs)
     - final report hold +0.4 ps at FF on ``purge_pair_sum[2]/D``; flat
       timing -0.8 ps there. The session had timed that pin at 13 ps or more,
       without the repeater's wires
     - sign-off stopped; the stage buffers the data pins of registers behind
       a new repeater
   * - 6 (run 32)
     - one delay buffer on the D and SI pins of each register behind a new
       repeater, where setup allows
     - below
     - 

The source rule comes from trials 1 and 2: every line drawn from a pin near
its driver (the trunk, or a stage of another line) came out as timed, and
every line drawn from the far end of a long net came out 15 to 42 ps late,
since its load and branch slow the whole wire up to that pin. One tap in
trial 3's first round, on the branch net between two stages of another line,
came out at +49 ps at SS against +21 ps timed (and +12 ps at FF); the second
round moved that group to a stage output 5 um away. A line's branch net is a
poor source for the same reason, and the rule does not yet exclude it.

The hold miss of trials 2 and 3 is on a scan input whose budget counts from
the clock's mean arrival (the port budgets follow the tree). Within a round
the registers that the round moves are timed without their new wires, so the
mean, and with it the budget, differs from what the next extraction gives.
The hold stage moves no register and reads the lines' own extraction.

The hold stage's log prints the timed hold of the registers behind a repeater
as 3.0 ps, the margin it starts from, not their timed slack.

Run 32
------

At commit 1c724d6. The first round drew 5 lines with 34 LVT BUFx4 (two
from the trunk, three from stages of those lines) and removed the two port
clock buffers it emptied; 28 hold buffers and 11 swaps followed. The second
round moved one group again (1 buffer) and added no hold buffer. The hold
stage added 2 clock repeaters and 6 hold buffers and routed 16 nets again.
Final report with the flow's margins: setup +4.0 ps, hold +3.3 ps at FF.

``signoff run signoff/pr_engine.toml -D bank_views=build/pr_bank/views -j 9
--record``:

.. code-block:: text

    figures: ... power_mw=1013.4 period_ns=0.88889 setup_slack_ns=0.004029 hold_slack_ns=0.003325 ...
    SIGNOFF PASS pr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 31
     - run 32
   * - setup at sign-off, SS
     - +4.0 ps
     - +4.0 ps
   * - hold at sign-off
     - -0.6 ps (FF)
     - +3.3 ps
   * - port registers of clk, worst offset from the mean
     - 55.8 ps (4 of 64 over 44.4 ps)
     - 34.3 ps
   * - clock slew at TT, worst pin
     - 95.9 ps (3 pins over 60 ps)
     - 54.6 ps
   * - static IR drop, VDD and VSS
     - 1.96% and 1.81%
     - 1.96% and 1.81%

The project's own checks on run 32's routed netlists, base partition:

.. code-block:: text

    PASS flat_timing engine: worst setup +3.8 ps (func slow), worst hold +3.3 ps (func fast), 566 s
    PASS scan_shift engine: 17 chains, 35270 flops, lengths 136 to 2197, every chain exact (361 s)
    PASS xprop engine: 6 control outputs known in all 40 cycles after 8 reset cycles (32 s)
    PASS slvt_share engine: pr_bank 8.3% (2892 of 34753), pr_engine own 3.7% (967 of 25855), full design 7.9% (24103 of 303879), limit 25%
    PASS clock_report engine: utilization 8.1%, built tree on clk, axi_aclk, routed and extracted
    PASS netlist_rate: latency 13 cycles (limit 13), rate 1.000 hits per cycle (limit 1.0), build 1137 s, total 1140 s

With the revised partition in all eight places:

.. code-block:: text

    PASS flat_timing engine: worst setup +3.7 ps (func slow), worst hold +3.3 ps (func fast), 538 s
    PASS scan_shift engine: 17 chains, 35286 flops, lengths 136 to 2198, every chain exact (380 s)

The sign-off of the top with the revised partition
(``signoff/pr_engine_eco.toml``, -j 4) had passed every check up to routing
and was in drc when this record was written. Rate and latency with the
revised partition passed: 1.000 hits per cycle, 13 cycles (1687 s).

Cells as placed (``scripts/cell_split.tcl``): the top 16,612 logic, 1,291
clock tree, 3,294 repair, 4,658 hold buffers and 9,592 taps (35,447); each
partition 42,796.

Loop slack (``scripts/loop_slack.tcl``, routed and extracted, SS, flow
constraints): top merge loop +13.4 ps and bank road into the arbiter +4.3 ps
(both into ``u_road_merge/above_last[7]``) on the base partition's views,
+13.4 and +4.2 ps on the revised partition's.

