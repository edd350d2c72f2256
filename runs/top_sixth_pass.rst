Top level, sixth pass: run 26
=============================

Run 26 is a new build of the top from the clock tree, on run 25's placed
database, with new views of the signed-off partition. The partition itself is
unchanged. Every stage ran at 14 threads.

Partition views
---------------

Run 25 showed that the views were optimistic at the top: ``write_timing_model``
gives each input a scalar setup and hold value, timed at a sharp edge on the
pin and without the constraints' 5% derates (:doc:`top_fifth_pass`).
``flow/scripts/view_fold.tcl`` now runs in the session that writes each view.
For every input with a setup arc it times the worst path from the pin, with
the derates, the tree and the extracted parasitics, at pin transitions of 10,
40, 80, 160 and 320 ps, and writes the setup and hold values as tables over
the constrained pin's transition. For a path from pin p with arrival a(p) and
no clock uncertainty, the setup value is the period less the slack less a(p),
and the hold value is a(p) less the slack.

We checked the method against the tool. Without the derates and at a sharp
edge, the fold gave all 336 values of the slow view within 0.0005 ps of
``write_timing_model``'s. With them, the values grew as follows at SS::

    input transition   setup, added      hold, added
    10 ps              +19 to +32 ps     +14 to +26 ps
    160 ps             +42 to +73 ps     (smaller than at 10 ps)

    rst_n, fall        old 32.9 ps       new 64.4 / 75.8 / 88.2 / 104.8 / 126.2 ps

The views also state the budgets' assumptions as pin limits. Every folded
input has a ``max_transition`` of 80 ps, and every output a
``max_capacitance`` of 8 fF. The partition's constraints assume a BUFx4 at
each input and one load within about 15 um (4 fF) at each output. A first
global route of run 26 without the limits drove ``u_bank1/road_valid`` with
ten loads (26 fF, 480 ps from clk) and reached ``u_bank0/rst_n`` through
300 um of wire.

The clock insertion written beside each view (the port registers' mean
arrival) is unchanged: 306.9 ps at SS, 242.6 ps at TT and 206.1 ps at FF.
The placed and post-tree abstracts, which the top's placement reads, are
still written without the fold.

Changes to the top's flow
-------------------------

- Tree: a register that the tree builder leaves on an upper level moves to
  the leaf net of the nearest leaf buffer on its net. Run 25 had
  ``u_road_merge/end_index[5]`` on ``clknet_3_0_0_clk_regs`` (196 ps of clock
  slew at TT); it now hangs on ``clknet_leaf_105_clk_regs``, 12.1 um away.
- Core reset: ``core_reset_n`` drives the eight partitions' ``rst_n`` pins.
  With the folded views the first global route missed ``u_bank0/rst_n`` by
  55 ps, with the register on a leaf 66 ps later than the top's mean. It now
  has a clock buffer of its own fed from ``clknet_1_1_1_clk_regs`` and
  launches at 626.9 ps instead of 701.2 ps at SS.
- Port budgets: the budgets count from the register nearest the mean clock
  arrival. With both corners loaded, the flow picks the register nearest the
  mean at SS and FF together; sign-off loads one corner at a time. In run 25
  this put ``rst_n``'s budget 20.3 ps later at sign-off than in the flow. The
  stages after the tree now repair the clk to axi_aclk paths with 20 ps more
  setup uncertainty than the constraints give; the final reports use the
  constraints alone.
- Global route: the electrical repairs keep a 10% margin, a last setup pass
  follows the scan enable's repair, and any partition input above 90% of its
  80 ps limit gets a buffer next to the pin. In the second attempt the scan
  enable's pass had buffered 67 other nets and left -27.0 ps on
  ``u_bank7/hit_offset[2]``; in the third, 113 and 129 ps stood on
  ``hit_offset[2]`` into ``u_bank3`` and ``u_bank7``.
- ECO: threshold swaps for hold run at SS as well as FF. Run 25 ended with
  four scan inputs at -3.3 ps at SS.
- Final report, shift mode: with ``scan_en`` held at 1 on the clock gates'
  SE pins, OpenSTA passes no rising edge through an ICG, and the registers
  behind one launch nothing. Run 25's report stopped with 3,153 scan inputs
  unconstrained. The enable is now held at the 4,238 scan flops' SE pins and
  left free at the gates. The report on run 25's database then passed
  ``check_setup`` (the gates' SE pins and ``scan_en`` itself are the only
  items let through), and a copy that holds the port instead failed it on
  ``s_axi_rdata[0]``.

Global route
------------

Four attempts, each judged at global route::

    attempt                                    setup, SS   hold, FF   worst setup endpoint
    1  folded views                            -55.3 ps    -4.9 ps    u_bank0/rst_n
    2  + pin limits, core reset buffer         -27.0 ps    -4.9 ps    u_bank7/hit_offset[2]
    3  + repair margins, last setup pass       +5.1 ps     +9.8 ps    (2 input slews over 80 ps)
    4  + buffers at slow partition inputs      +4.1 ps     +9.8 ps

The third attempt's detailed route was stopped after two minutes to add the
input buffers. The fourth stopped once on a pin lookup in the new step
(STA-2200) and passed on the second try, with ``hit_offset[2]`` into
``u_bank3`` (113.0 ps) and ``u_bank7`` (129.6 ps) buffered.

Setup at global route includes the 20 ps flow margin on clk to axi_aclk. The
fourth attempt ended with no overflow and an empty list of slew, capacitance
and fanout misses. Run 25 ended its global route at -5.4 ps and +6.3 ps on
the old views.

Detailed route, ECO and final report
------------------------------------

Violations after each iteration at 14 threads::

    8,676  2,136  1,756  239  52  27  24  24  9  3  3  3  2 (x27)  3  0

The route ended clean after 1 hour 28 minutes (peak 21.4 GB). Two
violations stood through 27 iterations of a few seconds each before the
last one cleared them. The ECO made 121 threshold-voltage swaps: 55 for
setup, 56 for hold at FF and 10 for hold at SS. The final report (our own
extraction)::

    figure                        run 25           run 26
    setup, SS                     +3.2 ps          +1.4 ps (u_bank0/rst_n)
    hold, SS / FF                 -3.3 / +1.4 ps   +5.5 / +3.7 ps
    hold in shift mode, SS / FF   (report stopped) +3.0 / +3.7 ps
    rst_n into the AXI clock gate +4.7 ps          +34.3 ps
    slew misses                   29 scan enables  none
    capacitance misses            none             1 (u_bank5/cfg_rdata[16], 9.2 fF against 8 fF)
    logic cells                   24,274           25,504
    SLVT share of the top's cells 4.0%             3.4%

The shift-mode report now runs to its end. The one capacitance miss is on
the view's own output limit. The pin's single load, ``u_cfg_master/_1394_``
(AO22x1), stands 33 um from it, where the partition's budget assumes a load
within 15 um. Global route had estimated it under the 10% repair margin.

.. figure:: ../doc/images/pr_engine_route_run26.png

   Run 26 routed and filled. Written by ``flow/scripts/top_routed_image.py``
   from run 26's ``final.def``.

Own checks
----------

On run 26 ``scan_shift`` (17 chains, 35,230 flops, every chain exact),
``xprop``, ``slvt_share`` (the top's own cells 3.4%, the whole design 7.8%)
and ``clock_report`` (8.3% of the top's rows) passed. ``flat_timing engine``
failed on hold only::

    figure                  run 25 (old check)   run 25 (new check)   run 26
    setup, SS               -40.5 ps             -40.5 ps             +2.0 ps
    hold, SS                -11.5 ps             -3.3 ps              +3.0 ps
    hold, FF                -21.7 ps             -8.7 ps              -4.8 ps

The check now times one corner a session and leaves the partitions'
registers out of the mean that the port budgets count from, as sign-off's
top-level run does with the partitions as blocks. On run 25's route it then
counted the clk budgets from ``u_road_merge/gen_table[60].stored[7]``, the
register that sign-off chose at SS, and read sign-off's -3.3 ps of hold at
SS. In shift mode it holds ``scan_en`` at the scan flops, as the final
report does. A copy of the partition with a 600 ps clock still fails it
(setup -288.7 ps).

The flat hold at FF is on ``u_bank2/road_pattern[2]`` into
``u_road_merge/gen_buffer[2].gen_entry[2].stored[2]``, where the top's own
timing on the views reads +5.9 ps. The views' clock-to-output arcs take the
top's derates (462.98 ps in the table and 486.13 ps in the path on
``u_bank1/road_valid``), so the 10.7 ps lies elsewhere; it was not traced.

Sign-off run
------------

A timing-only run (``--only timing``, ``-j 3``) came first and showed the one
capacitance miss, which had no row in ``signoff/pending`` yet. The whole run
then started again with the row, at ``-j 13`` with ``--record`` and
``-D bank_views=build/pr_bank/views``, and took about an hour::

    SIGNOFF OPEN pr_engine (not signed off): 28 passed; open: electrical

    PASS  slack        setup +1.4 ps, hold +2.8 ps (30 of 30 items)
    PASS  clocks       TT clock slew 50.8 ps (at most 60) on 4,238 pins;
                       port skew at SS 35.0 ps (at most 44.4)
    PASS  ir           VDD 1.96%, VSS 1.81% (at most 2)
    PASS  drc          258 rules on 672 of 3,360 windows, nothing judged
    PASS  lock, size, structure, equiv, design, bench, coverage, rtl,
          gatesim (24 of 24), grid, mutants, macros, crossings, placement,
          parasitics, corners, lvs, constrained, exceptions, sdc, power,
          routing, levels, goals
    OPEN  electrical   capacitance 9.11 to 9.18 fF against 8 fF on
                       u_bank5/cfg_rdata[16], in both modes at SS, TT, FF;
                       every slew and fanout item passed
    N/A   frozen, antenna, rebuilt, faults, record (16 figures written to
          runs/signoff.csv)

Against run 25, setup at the AXI clock gates, hold at SS, the 29 scan-enable
slews and the clock slew at ``u_road_merge/end_index[5]`` are all mended.
Setup at sign-off equals our own final report's (+1.4 ps on
``u_bank0/rst_n``), where run 25 had 20 ps between the two.

The capacitance miss is on the limit that the new views set. It shows that
a margin of 10% at global route does not hold a net of about 30 um to 8 fF
through the detailed route. A buffer next to the pin would mend it; the
top's ECO does not yet route new cells (see the README).

Figures of the run: 14,755 cells at synthesis, 396,842 um of wire,
1,012.7 mW (each partition at the 125.9 mW of its own run).
