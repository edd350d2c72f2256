Top clock balance and first routed top, runs 17 and 18
======================================================

Both runs start from one placement of the top on the partition's placed views
(synthesis, floorplan, power, placement and repair, with the top's placement
density lowered from 0.60 to 0.45). They differ from the tree on.

Placement
---------

The top's own cells filled about 4% of the row area, and at a target density
of 0.60 they stood in dense clusters that the long spine nets cross; run 16's
first routing iteration had 9,213 violations, most of them on M2 and M3. At
0.45 the placement met setup with ideal clocks (+0.3 ps, TNS 0, after 25
buffers and 106 resized cells), against -26.9 ps in run 15. The partition's
own first routing iteration (run S3) had 7,539 violations and converged to 0,
so a count of that size after the first iteration is not by itself a sign
that a route will not converge.

Clock structure
---------------

Run 16 put the top's registers at a mean clk arrival of 819 ps and left the
partition trunk and the register tree no common clock buffer: the port net fed
both. Three changes were made (``flow/scripts/top_cts.tcl``):

* The register tree's root hangs from the trunk's root buffer, so the wire
  from the clk pin on the north edge down to the spine (about 200 um) and the
  root buffer are common to partition and top paths. A first attempt hung the
  register tree's branches from the trunk at the nearest column, but the first
  levels of the tree that the tree builder makes are delay chains near its
  root, all at one column, so that attempt was dropped.
* The partitions are balanced against the top registers that exchange data
  with their pins (1,205 registers, found through the combinational logic
  from the partition pins), at the pin's arrival plus the mean clk arrival at
  the partition's port registers, which its view's arcs contain. Run 16 used
  the view's insertion delay to its latest register and the mean of every top
  register, which sat about 40 ps before the spine and merge registers.
* axi_aclk is balanced against the 237 clk registers next to its 136
  registers. Delay chains are legalized and measured again, and trimmed, since
  legalization had moved the AXI tree 62 ps late.

Run 17 read the partition's views after its tree and built its delay chains
from RVT BUFx2. Run 18 read the routed partition's views and built them from
LVT BUFx4.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 18
   * - partition port-register latency in the views (SS)
     - 425.0 ps (after the tree)
     - 306.9 ps (routed)
   * - mean clk arrival at the partitions' neighbours (SS)
     - 804.4 ps
     - 699.4 ps
   * - partitions from their neighbours (SS)
     - -9.8 to +15.7 ps
     - -2.8 to +8.0 ps
   * - axi_aclk from its clk neighbours
     - -6.9 ps (SS)
     - +1.1 ps (SS), -28.0 ps (FF)
   * - after the tree and repair: setup, TNS, hold
     - -73.1, -988.7, -37.3 ps
     - -40.6, -244.5, -37.3 ps
   * - global route after repair: setup, TNS, hold
     - -66.7, -736.5, -11.0 ps
     - -73.5, -156.0, +10.0 ps

The partition views written after its tree give 118 ps more latency to the
port registers than the routed views (425.0 against 306.9 ps at SS): the
clock wires of the tree views are estimated as M5 at placement, and the routed
clock is faster. A top balanced on the tree views would see its partitions'
port registers 118 ps early once the routed views are read, so run 18 reads
the routed views from the tree on.

In run 17 the chain of 19 RVT BUFx2 ahead of the AXI tree took 570 ps at SS
and 280 ps at FF, against about 1.4 times from SS to FF for the clk tree. The
AXI registers were then balanced at SS but 141 ps early at FF, hold repair put
about 300 ps of buffers on the AXI-to-clk crossings (four on one register's
output alone), and those paths missed setup by up to 66.7 ps at global route.
With LVT BUFx4 chains in run 18 the crossings meet setup at global route.

Run 18 after global route
-------------------------

Overflow 0. The worst setup paths::

    u_bank3/rst_n (pr_bank)                                   -73.48
    u_bank7/rst_n (pr_bank)                                   -70.13
    road_data[16] (output)                                     -4.03
    u_cfg_master/response_data[14]$_DFFE_PP_/D                 -3.64
    road_data[8] (output)                                      -2.86

The two worst are the core reset, from the one ``core_reset_n`` register at
the spine centre to the two partitions of the far east column: the last
repeater (a BUFx16f) drives about 150 um to both pins, with 210 ps of slew.
Global-route repair ran ``repair_design`` without a wire-length limit, so it
left that net as it was. Hold is met at both corners (+10.0 ps).

Run 18: detailed route
----------------------

The detailed route started from run 18's global route at 7 threads. Its
violations after each iteration::

    8,274  2,032  1,772  671  431  364  353  361  314  232  146  88  88  33  33  33

From the seventeenth iteration on the router works only on its stubborn
tiles, one at a time; it was in those passes, at 33 violations, when this
record was written, after 2 hours 55 minutes.

The router's report after its tenth iteration (``-drc_report_iter_step 10``)
places all 129 of its violations in one box of 5 by 3.4 um in the spine at
x 411 to 416 um, y 210.3 to 213.7 um, on the nets of ``u_event_close`` and
``u_axi_slave``: 72 end-of-line keep-outs, 24 shorts, 18 cut spacings and 15
end-of-line spacings, on M2 to M5. That is the mouth of the centre channel,
through which every north-edge port reaches the spine. Run 16's stall is
likely the same spot, but its markers were never written. The next placement
should keep logic thin at that mouth (a partial placement blockage in the
spine below the channel).

Run 19: a soft blockage at the channel mouth (placement)
--------------------------------------------------------

``flow/scripts/top_place.tcl`` now puts a soft placement blockage over the
spine's north half for 10 um on each side of the centre channel (x 404 to
434 um, y 198 to 223 um), so that the global placer keeps cells away from the
spot where run 18's detailed route ended. Run 19 placed the same netlist with
it, and the top's placement report (``top_report.tcl``) was run on both::

    figure                                  run 18        run 19
    cells in x 404-434, y 198-223 um        1,822 (40%)   632 (13%)
    cells in x 408-420, y 206-218 um        587 (53%)     28 (3%)
    worst setup, ideal clocks               -21.6 ps      -11.4 ps
    TNS                                     -41.3 ps      -28.1 ps
    merge loop                              +30.6 ps      +23.5 ps
    u_bank0 road pins                       +1.3 ps       +2.7 ps

The percentages are cell area over the box's area. The worst path is in both
runs ``rst_n`` into the AXI slave's response registers. Whether the blockage
lets the detailed route finish was not tested in this record.

Run 19 then went through the tree and global route on the routed partition
views, as run 18 did::

    figure                                  run 18        run 19
    after the tree: setup, hold             -40.6, -37.3  -50.5, -18.7 ps
    global route: overflow                  0             0
    global route after repair: setup        -73.5 ps      -27.7 ps
    TNS                                     -156.0 ps     -136.5 ps
    hold                                    +10.0 ps      +9.1 ps

In run 19 the core reset to the far east partitions is no longer among the
worst paths. The worst are the AXI slave's two clock-gate enables (-27.7 and
-26.0 ps, from ``rst_n``) and the configuration master's ``cfg_valid[0]``
(-22.0 ps) and window gate enables (down to -17.7 ps), both AXI-to-clk
crossings. Run 19 was not detailed-routed. Run 18's detailed route was at 5
violations in its 36th iteration when this was written.
