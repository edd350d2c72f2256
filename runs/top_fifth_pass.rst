Top level, fifth pass: run 25
==============================

Run 25 is one new build of the top from synthesis, made to clear the sign-off
misses of runs 19 and 24 that need a new floorplan or power grid. The
partition is unchanged (its signed-off views, see :doc:`signoff_bank_third`).
Every stage ran at 14 threads.

Changes
-------

- Synthesis reads the RTL with ``--no-implicit-memories``. Yosys had taken
  unpacked arrays such as ``end_count`` (8 words of 14 bits) as memories and
  widened them to 2 words of 56 bits, so the netlist's ``end_count[1][0]`` was
  a different bit from the RTL's. Sign-off's RTL comparison paired the two by
  name and found 728 registers different. The arrays are now plain registers
  (``end_count[0]`` to ``end_count[111]``), whose names meet no other RTL
  register.
- Floorplan: the north half of the centre channel has rows, from 15 um above
  the spine to the north edge, 1 um clear of both partitions. The port buffers
  of the north-edge nets stand there, next to the pins, and repair puts its
  repeaters along the channel. The first 15 um above the spine stay without
  rows, because legalization had filled them with 52 registers from the
  spine at the mouth where run 18's detailed route could not end.
- Repair: the global placer ignores blockages, and the first move into the
  rows took 156 registers (the reset synchronizers and AXI registers among
  them) up the channel, which put -100 ps on ``u_bank0/rst_n`` after the tree.
  The placer's cells now go to the spine and the end zones first, and only
  the port buffers go to the channel. In the placed database the channel
  holds buffers only.
- Power grid: the M7 straps are at 5.4 um instead of 10.8 um, and the M2 to
  M7 stacks have the partitions' cut pitch. Each V6 via there now has 2 cuts
  308 nm apart instead of 8 cuts 34 nm apart.
- Tree: clusters of 10 sinks within 20 um, as in the partition. With 20 sinks
  and 40 um, leaf nets such as ``clknet_leaf_25_clk_regs`` spanned 174 um of
  the spine. Parasitics are estimated before the tree's repair, which
  otherwise stopped with EST-0104 on this database.
- Global route: hold margin 25 ps instead of 10 ps. Run 24 lost 19 ps of hold
  between global and detailed route.
- Net names: clones named with a bare slash (``clonenet_1_u_road_merge/report_clock``)
  get underscores before extraction. OpenSTA read the slash as a divider and
  left 25 SPEF nets of run 24 without parasitics (STA-1650).

Global route
------------

Global route ended with no overflow, setup -5.4 ps (TNS -12.6 ps) and hold
+6.3 ps, against -3.7 ps, -9.7 ps and +9.8 ps in run 24. A first attempt
with a hold margin of 25 ps took in 4,502 endpoints, most of them scan
inputs, and its hold repair had not ended after 30 minutes; it was stopped
and the margin went back to 10 ps (380 hold buffers).

The max slew list at global route has three clock pins, against none in
run 24::

    clkbuf_leaf_105_clk_regs/A            320.0  342.0  -22.0 (VIOLATED)
    u_road_merge/end_index[5]$_DFF_P_/CLK  320.0  341.3  -21.3 (VIOLATED)
    clkbuf_leaf_1_clk_regs/A              320.0  325.8   -5.8 (VIOLATED)

All three are on ``clknet_3_0_0_clk_regs``, a BUFx8 at x 266 um that drives
ten leaf buffers and one register spread from x 166 to 362 um. With the
smaller clusters the tree has more leaves, and this upper level spans
200 um. A register on such a net cannot meet the clock slew limit at TT.

Partition views against flat timing
-----------------------------------

With the partitions' SPEFs read correctly (see the flat timing check in
:doc:`index`), the flat timing of run 24's route reads setup -41.7 ps at SS
on ``core_reset_n`` into ``u_bank0/reset_n``, where the top's own timing on
the partition views reads +58.1 ps at the ``u_bank0/rst_n`` pin. We took
the path apart at SS in both analyses::

    item                                  flat       on the view
    data, pin to reset_n/D                375.2      288.1 (in the arc)
    capture clock, clk pin to register    260.7      273.3 (in the arc)
    setup arc of the view (fall)          -          32.9
    slack                                 -41.7      +58.1

The 99.7 ps split into 72.7 ps from the transition at the pin (376 ps, one
buffer drives ``rst_n`` to all eight partitions) and 28.1 ps from the 5%
derates, less 1.1 ps of other differences. OpenSTA writes a timing model
with a sharp edge at every input and sets the derates aside while it does,
so the view's setup and hold arcs carry neither. The top's derates do not
reach a check arc. A rewrite of the view from the routed partition matched
the flow's view in every setup, hold and clock value, so the view is what
the tool writes, not a stale one.

The ten worst flat endpoints are all partition inputs (``rst_n``,
``cfg_wdata``, ``cfg_addr``, ``hit_offset``), with gaps of 56 to 100 ps;
each of these inputs passes through about ten hold buffers (about 290 ps)
inside the partition, so the missing derates weigh about 30 ps on each.
The fix is in how the views are written: fold the derated internal delays
into each input's setup and hold values, write them at a bound on the input
transition, and give the top's repair that bound on the partition pins.
It needs new views and a new top build from the tree, and was not made in
this pass. Until then the top's sign-off timing on the views is optimistic
on partition inputs, and the flat check is the figure to read.

Detailed route, ECO and final report
------------------------------------

Violations after each iteration at 14 threads::

    8,802  2,217  2,001  363  109  56  33  19  17  6  6  0

The route ended clean after 1 hour 43 minutes (peak 17.7 GB), slower than
run 24's 58 minutes. The ECO made 114 threshold-voltage swaps (84 for setup,
30 for hold) and renamed 4 clone nets and gates. The final report (our own
extraction)::

    figure                        run 24          run 25
    setup, SS                     +19.1 ps        +3.2 ps
    hold, SS / FF                 -9.5 / -11.5 ps -3.3 / +1.4 ps
    north-edge input slew, worst  485.9 ps        under 320 ps
    slew misses (max slew list)   57              29, all scan enables

The north-edge inputs left the slew list. The 29 misses left are the scan
enable pins of AXI and configuration registers, up to 331.6 ps against
320 ps. The worst hold is on scan inputs in ``u_road_merge`` (-3.3 ps).

.. figure:: ../doc/images/pr_engine_route_run25.png

   Run 25 routed and filled. The rows in the north half of the centre channel
   hold the north-edge ports' buffers. Written by
   ``flow/scripts/top_routed_image.py`` from run 25's ``final.def``.

Sign-off run
------------

The run left out the RTL-level checks (lock, design, bench, coverage,
mutants), which have not changed since run 19's whole run, and ran the rest
at ``-j 14`` (``--only``, so the verdict is PARTIAL)::

    PASS  size, structure, equiv, crossings, gatesim (24 of 24), placement,
          grid, macros, lvs, power, parasitics, corners, exceptions,
          constrained, sdc
    PASS  ir           VDD 1.96%, VSS 1.81% (at most 2); 3.44% and 3.45% on
                       run 19 (the rows of signoff/pending were removed)
    PASS  rtl          on a second run after its pending row was removed;
                       31 of 13,516 points rest on 20,000 random cycles
                       (u_road_merge.count_bank_sum)
    FAIL  slack        setup/func/SS -15.7 ps, rst_n to
                       u_axi_slave/u_read_data_gate/u_icg/ENA, 5 endpoints;
                       hold/func/SS -3.3 ps, u_road_merge/write_position[30]
                       to gen_buffer[4].gen_entry[0].stored[13]/SI, 4 endpoints
    OPEN  electrical   slew 29 pins over 320 ps, all scan enables, worst
                       331.6 ps (u_axi_slave/s_axi_rdata[13]/SE)
    OPEN  clocks       slew at TT 196.2 ps, 1 of 4,238 pins
                       (u_road_merge/end_index[5]/CLK)
    N/A   antenna      the kit has no antenna rules

Our own checks on run 25: ``scan_shift``, ``xprop``, ``slvt_share`` and
``clock_report`` passed. ``flat_timing engine`` failed with every net
annotated: setup -40.5 ps at SS into ``u_bank0/u_cfg/access_data[18]``
(the partition views, above) and hold -21.7 ps at FF on
``hit_superstrip[8]`` into ``u_hit_filter``, which sign-off's hold at FF
does not show and which was not traced.

Setup at sign-off (-15.7 ps) is 20 ps below our own extraction on the same
path (+4.7 ps), where run 24 showed 6 ps between the two. The ``rst_n`` path
into the AXI slave's clock gates is the same one that run 19 missed; the
RTL change that would end it (take the first synchronizer stage instead of
the raw pin) comes after the freeze and was not made.
    PASS  drc          no judged marker on 672 of 3,360 windows (48,789 V6
                       spacing markers on run 19; its pending row removed);
                       231,247 markers in 17 rules that stock blocks break too
    PASS  routing      6 of 6 items

Figures of the run: 14,755 cells at synthesis, 400,890 um of wire,
1,012.7 mW.
