Run 33: the top again, with the round-robin merge, the AXI reset mend and clear channels
=========================================================================================

The top's RTL changed in two places (``pr_road_merge`` now grants round-robin,
``pr_axi_slave`` resets its responses from the ``axi_aresetn`` pin as well),
and the top floorplan lost the rows in the north half of the centre channel.
The partition is unchanged. The machine had been replaced, so both levels
were built from the committed flow in an empty build folder:

.. code-block:: text

    make THREADS=8 abstract-pr_bank gds-pr_bank views-pr_bank
    make -f flow/pr_engine/stages.mk THREADS=7 ENGINE_CPUS=8-14 BANK_VIEWS=build/pr_bank report-pr_engine
    make -f flow/pr_engine/stages.mk THREADS=10 ENGINE_CPUS=0-9 BANK_VIEWS=build/pr_bank \
        BANK_LATE_VIEWS=build/pr_bank/views final-report-pr_engine
    make -f Makefile -f eco/eco.mk THREADS=4 ECO_CPUS=11-14 eco-sources synth-pr_bank_eco eco-pr_bank

Channels
--------

Up to run 32 the north half of the centre channel had rows, from 15 um above
the spine to the north edge, for the north ports' buffers and the repair
stage's repeaters. The Specification asks for channels without logic. We
placed the new RTL twice at 7 threads, once with the channel rows and once
with every channel blocked and rows only in the north edge margin, 40 um on
each side of the channel, where the port buffers now stand next to their pins
(``scripts/channel_cells.tcl`` counts the cells):

.. list-table::
   :header-rows: 1

   * - floorplan
     - cells in channels at placement
     - worst setup at placement (ideal clocks)
   * - channel rows (as in run 32)
     - 1,335 (1,134 taps, 201 port buffers and repeaters; 172 registers and 489 other cells before the move into rows)
     - -45.1 ps, ``rst_n`` into ``u_axi_slave``
   * - clear channels, edge rows
     - 0
     - -8.3 ps, the same path

The second floorplan was taken on. Without repeaters along the channel, the
port buffer or the spine's driver takes the whole 173 um wire. After the tree
the worst paths were ``rst_n`` into the AXI slave's clock gate enables
(-68.5 ps with the tree stage's estimate, from 104 ps on the channel wire);
global route ended at -28.5 ps setup (``u_cfg_master/response_data``, -6.6 ps
on the AXI gate enables) and -26.7 ps hold at FF (``u_cfg_master``'s window
registers from the AXI side), with no overflow. Run 30 had ended its global
route at -38.0 ps.

Detailed route took 84 minutes at 10 threads (12.9 GB at its peak) and left
one M3 spacing marker between ``net16312`` and VSS at (451.30, 215.43) um;
the ECO's incremental route works over it.

The routed ECO
--------------

On the routed and extracted top the stage reads -129.3 ps setup (TNS -11,083
ps) and -75.6 ps hold with the flow's margins, against -27.1 and -35.0 ps on
run 30's routed top. A probe on the same database and extraction, without the
margins, gives the worst setup path from ``u_axi_slave/request_address[10]``
(axi_aclk, clocked at 707 ps behind the 17 buffers of the balance chain and
four hold buffers on its output) into ``u_cfg_master/gen_window[0].u_gate``
(clk, clocked at 434 ps): -67.6 ps. ``rst_n`` into the AXI slave's clock
gates has +92.3 ps there, so the channel wire is not what limits the top.
Hold misses at FF are on ``u_cfg_master/response_data`` into ``s_axi_rdata``
(-15.4 ps) and from ``core_reset_n`` into the window registers (-13.9 ps).

.. code-block:: text

    FLW-0111 axi_aclk crossings: worst check -113.4 ps from its margin before the balance
    FLW-0112 axi_aclk balance: 16 buffers moved slower, worst crossing check -44.1 ps from its margin
    FLW-0080 setup round 0: 248 failing endpoints, 678 cells made faster
    FLW-0080 setup round 2: 34 failing endpoints, 0 cells made faster
    FLW-0081 hold round 0 at fast: 501 endpoints below 5.0 ps, 493 cells made slower

Both tries of the ECO's first round stopped in its incremental route:

.. list-table::
   :header-rows: 1

   * - try
     - route
     - result
   * - 1, as committed
     - hold buffers, port clock buffers and the swaps
     - 7,344 markers at the first pass, 227 from the 18th to the 64th pass
       (139 shorts, 57 end-of-line keep-outs), most in the spine at x 465 to
       490 um, y 180 to 215 um, around ``u_road_merge``; peak 35.7 GB
   * - 2, ``ENGINE_ECO_HOLD_BUFFERS=0``
     - port clock buffers and the swaps
     - 6,874 markers at the first pass, 42 at the end: shorts on the new
       ``port_clock_net_0`` to ``_2`` (x 296 to 323 um, y 207 to 211 um), on
       ``clknet_3_6_1_clk_regs`` along y 211 to 218 um from x 407 to 475 um,
       and the detailed route's own marker on ``net16312``

So the top of this RTL has no final database, no sign-off and no own checks
in this run. What the next run has to find out:

* Why the touched clock nets (``clknet_3_6_1_clk_regs`` and the new port
  clock nets) cannot be routed again in the spine. They are the nets whose
  wires the ECO destroys; six of them got a guide box over their pins
  (FLW-0088) and keep their non-default rule.
* Why the axi_aclk crossings are 113 ps from their margin here and were not
  in run 30: the balance chain was built for the mean of all axi_aclk
  registers, and the window clock gates of ``u_cfg_master`` sit on an early
  clk leaf.
* Whether the channel rows matter: see the next section.

The same RTL with channel rows
------------------------------

Late in the session the placement with channel rows (the floorplan and
repair scripts of commit aefc75d, the new RTL) was taken through the tree,
global and detailed route and into the ECO at the same thread counts, in a
worktree of its own:

.. list-table::
   :header-rows: 1

   * - step
     - clear channels
     - channel rows
   * - tree stage: setup, hold, hold buffers
     - -68.5 ps, +7.9 ps, 4,223
     - -29.4 ps, -51.0 ps, 54
   * - global route: setup, hold
     - -28.5 ps, -26.7 ps
     - -20.7 ps, +10.0 ps
   * - detailed route
     - 84 minutes, 1 marker
     - 100 minutes, 0 markers
   * - routed and extracted, flow margins: setup, hold
     - -129.3 ps, -75.6 ps
     - -51.7 ps, -10.9 ps
   * - axi_aclk crossings before and after the balance
     - -113.4 ps, -44.1 ps (16 buffers slower)
     - -51.7 ps, -15.8 ps (8 buffers faster)
   * - ECO swaps: failing setup endpoints left
     - 31
     - 2
   * - ECO hold endpoints below 5 ps at FF
     - 501
     - 47, then 3

So on this RTL the clear channels cost the top about 80 ps of setup and 65
ps of hold on the routed database, nearly all on the paths between clk and
axi_aclk, and the hold buffers that follow crowd the spine. The ECO of the
run with channel rows finished its first round's incremental route with 0
markers (``FLW-0085 2 hold endpoints, 4 delay buffers, 31 nets routed
again``); its second round was still running when this record was written. Restoring the Specification's channels therefore
needs more than blockages: the clk and axi_aclk trees, which both enter on
the north edge above the centre channel, have to be balanced again for the
north-port buffers in the edge margin.

Loop slack
----------

``scripts/loop_slack.tcl`` on the routed top before the ECO (``route.odb``
with its own extraction, the net names of ``top_net_names.tcl``, SS, flow
constraints): the merge loop of the round-robin arbiter +41.6 ps
(``u_road_merge/occupied[18]``), the bank road into the arbiter +104.1 ps
(``u_road_merge/arbiter_data[16]``). These are before the ECO, which may
change them.

Partitions in this run
----------------------

The base partition, rebuilt from the committed flow, and the quorum bit 4
revision made on it both end in ``SIGNOFF PASS`` (29 and 30 checks), with the
new bench. Their bench and mutation runs read the top's bench, whose lists
gained the merge and AXI reset tests in the ``axi_reset_forwarded`` run, since
sign-off allows 12 runs. The top's sources (lock, design, bench, coverage and
mutants) pass; the mutation run leaves ``reset_held`` stuck at 1 in
``pr_engine.sv`` and one write-mask mutant of ``pr_bank_slot.sv``.

Not run
-------

``eco_ports``, ``eco_hold``, ``final``, GDS, the top's sign-off with either
partition, flat timing, scan shift, xprop, SLVT share, clock report, and rate
and latency on the netlists, since the ECO did not finish.
