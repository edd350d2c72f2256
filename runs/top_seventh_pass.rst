Top level, seventh pass: run 27
===============================

Run 27 is a new build of both levels from a clean build folder, on a machine
whose build cache was empty. The partition was rebuilt from its committed
flow at 8 threads (cores 0 to 7), and the top from synthesis: through
placement at 7 threads on cores 8 to 14 beside the partition, and from the
clock tree on at 14 threads. Two changes to the views and three to the
top's flow went in before the top's tree.

Partition rebuilt
-----------------

The partition's build repeated the signed-off one of
:doc:`signoff_bank_third`: its detailed route went through the same counts of
violations (7,539, 785, 359, 3, 0) in 33 minutes, and the final report gives
35,556 standard cells, 8.2% SLVT, 816 spare gates and 58% utilization, as
before. Its sign-off run was not made again; the record of
:doc:`signoff_bank_third` stands for it. The views were written again, one
corner a session.

Earliest clock-to-output views
------------------------------

Run 26's flat timing read -4.8 ps of hold at FF on
``u_bank2/road_pattern[2]`` into ``u_road_merge``, where the top on the
views read +5.9 ps. The cause is in ``write_timing_model``: OpenSTA's
MakeTimingModel writes each clk-to-output arc from the latest arrival at the
output pin, for hold as for setup. A top that times hold on that arc takes
the latest path out of the partition as its earliest.

``flow/scripts/view_min.tcl`` runs last in each view's session. For every
output and edge it times the latest and the earliest register path to the pin,
without the derates and the clock uncertainty, as ``write_timing_model``
does, and writes ``pr_bank_CORNER_min.lib``, whose clk-to-output tables are
less by the difference. All 102 outputs got an earliest arc. The largest
differences::

    corner   largest difference   output
    SS       23.32 ps             cfg_rdata[12], rise
    TT       17.00 ps             cfg_error, rise
    FF       13.25 ps             cfg_rdata[8], rise

The top's stages after the tree read the min view of each corner as the
scene's minimum library (``define_scene -liberty_min``), so hold repair and
the final reports see the earliest path. The hand-off copies the min views.
Sign-off's top-level run reads the views named in ``signoff/pr_engine.toml``
as given, one library a corner, so its hold on the partition outputs is
still timed on the latest arc; flat timing is the check that covers it.

On a small test design whose one output has a register path and an input
path, ``write_timing_model`` wrote only the combinational arc and no
clk-to-output arc; ``view_min.tcl`` then stopped with FLW-0103, as it should.
The partition's views have no combinational arc, so this does not reach them.

Changes to the top's flow
-------------------------

- Global route, partition outputs: every output whose estimated load is above
  60% of the view's 8 fF limit, or whose farthest load stands more than 25 um
  from the pin, gets a BUFx6f next to the pin, before the timing repairs.
  Run 26 had met every output within its 10% repair margin and still read
  9.1 fF on ``u_bank5/cfg_rdata[16]`` after the detailed route. In run 27,
  141 of the 816 partition outputs were buffered, most of them ``cfg_rdata``
  and ``end_count`` bits with loads 20 to 39 um away.
- Routed ECO, shift mode: after the functional swaps, two rounds time the
  shift mode on the ECO's database (``top_shift_probe.tcl``), list the cells
  on the worst path of every hold endpoint below 5 ps, and slow each one
  threshold step where a functional setup path through it keeps 5 ps at SS
  (``top_eco_shift.tcl``). The first ECO of run 27 met every functional path
  but left -1.9 ps of hold at SS in shift mode, on ``s_axi_araddr[2]`` into
  ``u_axi_slave/read_address[2]``, where the port budgets count from another
  mean clock arrival than in the functional mode.

Global route
------------

One attempt. The first estimate after the tree read -102.8 ps of setup and
-41.2 ps of hold; with the earliest views, hold on the partition outputs is
now visible to the repairs. After repair::

    setup, SS            -0.6 ps on u_bank7/hit_offset[2]
    hold                 +10.0 ps (the repair margin)
    overflow             0
    slew, capacitance and fanout misses   none
    partition outputs buffered            141 of 816
    partition inputs buffered for slew    2 (hit_offset[2] into u_bank3 and u_bank7, 113.0 and 129.6 ps, as in run 26)
    global-route wire                     445,295 um

The tree stage put in 5,745 hold buffers. The setup miss is on the input that
the slew buffer was put in front of after the last setup pass, and was left to
the ECO.

Detailed route, ECO and final report
------------------------------------

Violations after each iteration at 14 threads::

    9,263  2,076  2,002  203  54  31  24  23  23  13  2  2  0

The route ended clean after 1 hour 28 minutes (peak 16.3 GB). The ECO made
169 threshold-voltage swaps: 120 for setup, 46 for functional hold (21 at FF,
25 at SS) and 3 for shift-mode hold. The final report (our own extraction,
with the earliest views)::

    figure                        run 26           run 27
    setup, SS                     +1.4 ps          +0.2 ps (u_bank0/cfg_wdata[23])
    hold, SS / FF                 +5.5 / +3.7 ps   +5.5 / +5.1 ps
    hold in shift mode, SS / FF   +3.0 / +3.7 ps   +5.5 / +3.8 ps
    slew, capacitance misses      1 capacitance    none
    logic cells                   25,504           25,619
    SLVT share of the top's cells 3.4%             3.3%

Run 26's hold figures were on the latest clk-to-output arcs; run 27's are on
the earliest.

.. figure:: ../doc/images/pr_engine_route_run27.png

   Run 27 routed and filled. Written by ``flow/scripts/top_routed_image.py``
   from run 27's ``final.def``.

Own checks
----------

``flat_timing engine`` on run 27 passed, each corner in a session of its own
with every net annotated::

    figure                  run 26      run 27
    setup, SS               +2.0 ps     +1.2 ps
    hold, SS (func)         +3.0 ps     +5.5 ps
    hold, FF (func)         -4.8 ps     +5.1 ps
    hold, FF (shift)        (above)     +3.6 ps

The flat hold at FF now equals the top's own final report on the views to
0.1 ps (+5.13 against +5.1 ps), where run 26 had 10.7 ps between the two.
The check took 831 s.

Other own checks on run 27: ``scan_shift engine`` (17 chains, 35,230 flops,
every chain exact, 702 s), ``xprop engine`` (6 control outputs known in all
40 cycles after 8 reset cycles), ``slvt_share engine`` (partition 8.2%, the
top's own cells 3.3%, the whole design 7.8%) and ``clock_report engine``
(8.3% of the top's rows) passed.

``netlist_rate.sh`` was then run on run 27's routed top netlist with the
routed partition netlist in each of the eight instances (before, it had the
top's synthesized netlist)::

    PASS netlist_rate: latency 13 cycles (limit 13), rate 1.000 hits per cycle
    (limit 1.0), build 957 s, total 961 s

Sign-off runs
-------------

The first whole run of the top on run 27 (``-j 12``, ``--record``,
``-D bank_views=build/pr_bank/views``, 66 minutes)::

    SIGNOFF FAIL pr_engine (not signed off): 28 passed; failed: levels

    PASS  slack        setup +0.16 ps at SS (u_cfg_master/cfg_wdata[23] into
                       u_bank0/cfg_wdata[23]); hold +5.5 ps at SS, +5.1 ps at FF,
                       in both modes (30 of 30 items)
    PASS  electrical   no slew or capacitance miss; the heaviest partition
                       output u_bank7/cfg_rdata[8] at 5.8 to 6.3 fF against 8 fF
    PASS  clocks       TT clock slew 52.7 ps (at most 60) on 4,238 pins; port
                       skew at SS 40.9 ps (at most 44.4)
    PASS  drc, lvs, routing (0 opens, 0 shorts, 0 router violations,
          397,207 um of wire), equiv, rtl, bench, coverage, mutants,
          gatesim (24 of 24), and the rest
    FAIL  levels       pr_bank: no run of its own has judged this GDS

The build folder was new, so the partition's own sign-off run was not in it:
``levels`` needs the partition's run on the same GDS, and the power and IR
checks count each partition copy with that run's power. This run therefore
read 5.7 mW and an IR drop of 0.48% and 0.53%, with the partitions at no
power; those figures are not the design's, and its 16 figures were taken out
of ``runs/signoff.csv`` again (run 26's stay there). The partition's run was
then made again on the rebuilt GDS (below), and the top's whole run after it.

The partition's whole run on the rebuilt GDS (``signoff run
signoff/pr_bank.toml -j 14``, about 10 minutes)::

    SIGNOFF PASS pr_bank: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

    PASS  record   18 of 18 figures equal to runs/signoff.csv
    figures: setup +1.605 ps, hold +5.452 ps, 125.88 mW, 254,260 um of wire,
             25,915 cells at synthesis

Its ``record`` check compared all 18 figures with those of
:doc:`signoff_bank_third` and found them equal, which shows the rebuild
repeated the signed-off partition.

The second whole run of the top, after the partition's run (``-j 14``,
``--record``, ``-D bank_views=build/pr_bank/views``, 73 minutes)::

    SIGNOFF PASS pr_engine: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

    PASS  levels   build/signoff/pr_bank/report.json says PASS
    PASS  ir       VDD 1.96% (13.7 mV at u_bank6), VSS 1.81% (at most 2)
    PASS  power    1,013 mW on test=workload at TT
    figures: setup +0.16 ps, hold +5.13 ps, 397,207 um of wire

Its 16 figures are in ``runs/signoff.csv``. The timing, electrical and
layout items equal those of the first run.
