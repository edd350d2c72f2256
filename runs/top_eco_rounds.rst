Run 31: two rounds of the top's routed ECO on run 30's routed top
=================================================================

The top's routed ECO of run 30 timed the clock buffers it added without wires,
and the routed result was far from what the ECO had read: the hit input
registers of ``u_hit_filter`` that it moved to the mean came out 20 ps later
than before, setup fell to -3.9 ps and hold at FF to -23.1 ps at sign-off. The
ECO now works in two rounds. The second repeats every step on the first
round's own extraction, and its new cells and nets carry ``r2_``:

.. code-block:: text

    make -f flow/pr_engine/stages.mk THREADS=10 ENGINE_CPUS=0-9 BANK_VIEWS=build/pr_bank \
        BANK_LATE_VIEWS=build/pr_bank/views eco-pr_engine

Every trial started from run 30's routed top (``route.odb``), which the stage
keeps.

What the routed top needs
-------------------------

On the routed and extracted top, 23 of the 180 port registers lie more than
30 ps from their clock's mean at SS, all late. The worst are the hit input
registers, 95 to 102 ps late on two leaves of the west end zone. Their leaves
hang on level-3 tree buffers at x = 375 um, 100 to 180 um east of them, and
the clock reaches them through those long branches. A probe on the same
database listed the register clock pins by slew at SS: two exceed 100 ps
(``u_hit_filter/input_layer[0]`` and ``u_road_merge/end_index[0]``, both at the
end of 130 um of wire from one BUFx16f), the rest are below 70 ps.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - port clock buffers
     - first round, as timed
     - second round, as extracted
     - outcome
   * - 1
     - at the group, fed from any tree net with a pin within 40 um
     - hit groups at -1 to +2 ps from the mean, all from ``net16577``
     - +41 to +47 ps; ``input_layer[0]`` +122 ps behind the new slew repeater
     - stopped: the added load slowed the 126 um of ``net16577`` for every
       register behind it
   * - 2
     - at the group, fed from nets whose driver lies within 50 um
     - +16 to +48 ps
     - +32 to +56 ps; setup +0.1 ps and hold +0.9 ps with the flow's margins at
       the end
     - not taken further: 16 port registers still over 30 ps
   * - 3
     - at the group, each source judged with its measured wire delay to the
       pin nearest the group and the new branch
     - -19 to +38 ps; 106 hold buffers took setup to -43.0 ps on
       ``u_hit_filter/filter_offset[7]``
     - +44 to +83 ps (one buffer chained behind another new one)
     - stopped by DRT-0222: the chained buffer was left without loads
   * - 4
     - at the source net's pin nearest the group, judged as in trial 3 with
       the buffer's load on that net's wire and 0.5 ps/um of new leaf; new
       and unrouted nets are no source
     - -20 to +35 ps (11 groups); 100 hold buffers, capped by each pin's
       setup slack
     - the groups from ``clknet_3_2_0_clk_regs`` within 30 ps; the three from
       ``net16577`` at +43 to +55 ps, moved again to +37 to +41 ps as timed;
       ``input_layer[0]`` +57 ps, no source brings it nearer
     - finished (56 minutes); final and sign-off below

In trial 4 the first round added 11 port clock buffers, one slew repeater
(``u_road_merge/end_index[0]``, 101.8 ps at SS, now on a BUFx4 halfway along
its 128 um) and 100 hold buffers at 22 endpoints, and removed
``core_reset_clock``, a tree buffer that the routed top had left without
loads. The second round moved three groups again, added 8 hold buffers, and
swapped 195 cells; the shift-mode rounds slowed 6 more. As timed at its end,
with the flow's margins: setup -5.3 ps, hold +0.3 ps.

What the trials show
--------------------

A buffer fed from a net whose driver is far away comes out later than any
estimate from the extracted net gives: the new branch and its load slow the
whole wire up to that pin. Sources near the group's own tree branch
(``clknet_3_2_0_clk_regs``, whose wire already passes the hit registers) came
out where they were timed. ``net16577`` runs 126 um from its driver at
x = 355 um, and every source on it came out 15 to 50 ps late. The west end
zone's hit registers have no tree net that reaches them early enough, and the
cause sits in the tree stage, which placed their leaves under level-3 buffers
100 to 180 um away and timed them 15 to 45 ps early, where routed they are
70 to 102 ps late. The fix belongs there, not in the ECO.

Moving the hit registers to the mean also costs their input paths setup: the
tree stage had put hold buffers on the hit inputs for registers that were
100 ps late, and those buffers now sit on inputs whose capture is on time.

Final and sign-off
------------------

The final stage's own report, with the flow's margins, reads -20.8 ps of
setup at SS on ``u_hit_filter/input_superstrip[5]$_DFF_P_/D`` (a hit input
whose register now captures on time behind the tree stage's hold buffers)
and -1.7 ps of hold at FF. ``signoff run signoff/pr_engine.toml -D
bank_views=build/pr_bank/views -j 10 --record`` took 59 minutes:

.. code-block:: text

    FAIL  slack   28 of 30 items passed
          fail hold/func/FF: -0.000647 ns, u_road_merge/report_count[20]$_DFF_P_/QN
               to u_road_merge/purge_pair_sum[17]$_DFF_P_/D; 1 of 9324 endpoints miss
          fail hold/shift/FF: the same path
    FAIL  clocks  11 of 16 items passed
          fail port_skew/func/SS/clk: 0.053825 ns (at most 0.044444),
               u_hit_filter/input_layer[0]$_DFF_P_/CLK at 0.623, mean 0.5692; 4 of 64 port registers over
          fail port_skew/func/TT/clk: 0.055316 ns; 4 of 64 over
          fail port_skew/func/FF/clk: 0.055781 ns; 1 of 64 over
          fail slew/func/TT and slew/shift/TT: 95.888 ps (at most 60),
               u_hit_filter/input_layer[0]$_DFF_P_/CLK; 3 of 4238 pins over
    figures: setup_slack_ns=0.004045 hold_slack_ns=-0.000647 power_mw=1013.3
    SIGNOFF FAIL pr_engine (not signed off): 27 passed; failed: slack, clocks

.. list-table::
   :header-rows: 1

   * - figure
     - run 30
     - run 31
   * - setup at sign-off, SS
     - -3.9 ps
     - +4.0 ps
   * - hold at sign-off, FF
     - -23.1 ps (23 endpoints)
     - -0.6 ps (1 endpoint)
   * - port registers of clk over 44.4 ps at SS
     - 21 of 64 (new nets without parasitics)
     - 4 of 64
   * - clock pins over 60 ps of slew at TT
     - 3 (73.1 ps)
     - 3 (95.9 ps)
   * - checks that could not read the netlist
     - 7 (cells and nets of one name)
     - 0

The renamed nets let every netlist check run: equiv, rtl, structure,
crossings, gatesim (24 of 24), power and IR passed, as did drc, lvs, routing,
parasitics and the rest. ``input_layer[0]`` stays at the end of the 130 um
wire that also fed ``end_index[0]``: the slew step moved only the pins that it
read over 70 ps at SS, and within the same session it read
``input_layer[0]`` below that after the port step had tried and undone a
buffer for it. The hold miss is on a path inside ``u_road_merge`` that the
ECO's last shift-mode swaps left 0.6 ps short at FF.

The top with the revised partition (``signoff/pr_engine_eco.toml``, on cores of
its own beside this run) errored in ``frozen``: its configuration named the top's
own database as the start, which sign-off refuses. The table is removed; the top
is frozen by construction, since its database and netlist are the base's files.

The project's own checks at the top, on run 31's routed netlists with the base
partition:

.. code-block:: text

    PASS clock_report engine: utilization 8.1%, built tree on clk, axi_aclk, routed and extracted
    PASS slvt_share engine: pr_bank 8.3%, pr_engine own 3.8% (969 of 25787), full design 7.9%, limit 25%
    PASS xprop engine: 6 control outputs known in all 40 cycles after 8 reset cycles (39 s)
    PASS scan_shift engine: 17 chains, 35270 flops, lengths 136 to 2197, every chain exact (530 s)
    FAIL flat_timing engine: hold below 0; worst setup +4.0 ps (func slow), worst hold -2.3 ps (func fast), 753 s
    PASS netlist_rate: latency 13 cycles (limit 13), rate 1.000 hits per cycle (limit 1.0), build 2069 s, total 2072 s

Flat timing agrees with sign-off on setup (+4.0 ps) and finds three more hold
misses at FF than sign-off's run on the partition's views, on the partition
outputs into ``u_road_merge/report_event[4]``, ``[5]`` and ``[7]`` (-2.3, -1.8
and -0.3 ps). Sign-off's top-level run reads one partition library a corner,
so its hold on the partition outputs is optimistic, as noted in the README.

The revised partition's bank-level own checks passed (scan shift: 4 chains,
3,881 flops, every chain exact; xprop; SLVT share 10.0%; clock report). With the
revised partition in all eight places, on the same top:

.. code-block:: text

    PASS scan_shift engine: 17 chains, 35286 flops, lengths 136 to 2198, every chain exact (536 s)
    FAIL flat_timing engine: hold below 0; worst setup +4.0 ps (func slow), worst hold -2.2 ps (func fast), 725 s

The rate with the revised partition was not run. The sign-off of the top
with the revised partition ran into its drc check at the end of the session,
after the ``frozen`` error, and was stopped there; apart from ``frozen`` its
results that finished matched the base top's.

Not run: ``make handoff``; ``make signoff`` in one piece.
