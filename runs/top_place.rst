Top placement, runs 1 to 8
==========================

The top is placed by our stages on an 830 x 396 um die. The south row
``u_bank0`` to ``u_bank3`` is R0 and the north row ``u_bank4`` to ``u_bank7``
is MX, so every partition's pins face the spine. Channels between partitions are
10 um and carry hard placement blockages. Rows are cut to the spine and the
west and east end zones. Until the partition had an abstract, a provisional
LEF and Liberty with 364 ps of setup and clock-to-output on every pin stood in
for it (runs 1 and 2).

Runs 1 and 2: the bank road into the arbiter
--------------------------------------------

Run 1 stopped at the floorplan on our own SDC. ``get_ports -regexp`` applies
the expression to the bus name only, so the selection of the clk scan ports
matched nothing. The flow stops on any STA warning, which caught it. The SDC
now lists the ports. Run 2 placed::

    WNS -256.2 ps, TNS -24,132 ps
    u_bank4 road pins -> u_road_merge/arbiter_data: 382 ps clock-to-output
    (provisional), 148 ps of wire and one BUFx12f for 300 um,
    14 gate levels (566 ps) through request, round robin and data mux

The empty-buffer bypass (edge 10 to 11) is the risk the plan named. With the
provisional view the logic alone did not fit.

Runs 3 to 5: the real abstract and the repair order
---------------------------------------------------

The partition's placement abstract gives 270 to 300 ps of clock-to-output on
``road_valid``. Run 3 still missed by 90 ps. Eight buffers named ``place*``
(about 230 ps) sat inside the arbiter's cone. They come from the placer's
own ``repair_design`` while the cells were still spread, and the later
``repair_timing`` could not take them out. Run 5 removes every buffer at the
start of the repair stage (no clock tree exists yet), then runs
``buffer_ports``, ``repair_design`` and ``repair_timing``.

Runs 6 to 8: a repair recipe that does not jump
-----------------------------------------------

A second partition abstract moved the top's WNS by 47 ps, through chains of 17
and 9 buffers that ``repair_design`` built on two high-fanout nets along the
spine (``oldest_unreported`` and the filter's layer). We compared repair
variants on run 6's database:

.. list-table::
   :header-rows: 1

   * - variant
     - WNS ps
     - TNS ps
   * - ``repair_design`` with 10% margin, one ``repair_timing``
     - -69.4
     - -430.9
   * - no margin, one ``repair_timing``
     - -49.6
     - -251.5
   * - 10% margin, two ``repair_timing`` passes
     - -38.0
     - -59.5
   * - no margin, two ``repair_timing`` passes
     - +0.2
     - 0.0

Run 7 takes the last variant. It left 16 slew misses of up to 3.6 ps, so run 8
adds a final ``repair_design`` with a 5% margin.

.. list-table::
   :header-rows: 1

   * - run
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - logic cells
     - SLVT
   * - 2
     - -256.2
     - -24,132
     - +40.4
     - 0
     - 11,575
     - not kept
   * - 3
     - -90.3
     - -1,700.8
     - +40.4
     - 0
     - 11,607
     - 8.0%
   * - 5
     - -21.5
     - -296.3
     - +40.2
     - 0
     - 11,106
     - 9.0%
   * - 6
     - -68.1
     - -414.1
     - +40.3
     - 0
     - 11,028
     - 6.9%
   * - 8
     - -1.9
     - -3.8
     - +40.2
     - 0
     - 10,897
     - 7.5%

Run 8 meets the placement target (no worse than -44 ps). Its worst paths::

    u_road_merge head_position[1][7] -> arbiter_data[21]        -1.9 ps
    oldest_unreported[2] -> purge_pair_sum[43]                  -1.5 ps
    bank roads into the arbiter: u_bank4 +0.6 ... u_bank6 +39.2 ps
    merge loop (above_last, head_position, occupied, live)     +11.9 ps
    north-edge inputs +12.0 ps, north-edge outputs +366.5 ps

Global route (M2 to M7) has no overflow and 341 mm of wire.

Run 11: the committed scan budgets
----------------------------------

Runs 1 to 10 gave the functional-mode scan ports a budget of 0 ps, which the
early sign-off check rejects. The SDC first gave them the hit and road budgets
(400 and 440 ps), which missed by up to 367 ps on the far partitions' scan
inputs, and then 100 ps. Run 11, with 100 ps, still misses::

    repair: WNS -72.6 ps, TNS -154.6 ps, RSZ-0062 (setup not all repaired)
    u_bank0/scan_in[0] -68 ps, scan_in[2] -25 ps
    FF hold (both corners loaded, ideal clocks) +15 ps

The path runs from the north pins about 470 um to the far partition's
``scan_in`` pin, and inside the partition up to 163 um to the first flop of
the chain (183 ps of setup in the partition's view), because the partition's
chains are stitched by placement and their scan ports are not registered at
the pins. The fix is in the scan order, not in the budget: either the top
stitches its own flops of chain j ahead of the partition chains, so that the
port feeds a top register and the top register feeds the partition over a
whole cycle, or the partition starts each chain at a flop next to its
``scan_in`` pin. Run 12 takes the first: ``flow/scripts/top_scan.tcl`` now stitches chain j
from its ``scan_in`` port through the top's flops near bank j / 2 into the
partition's first chain, and the partition's last chain drives ``scan_out``
as before. Run 12 was built in its own folder from the same partition view as
run 11::

    repair: worst slack +0.13 ps, TNS 0
    placed: WNS -18.5 ps, TNS -278.7 ps, hold +40.6 ps (ideal clocks)
    worst: rst_n -> u_axi_slave read data registers (axi_aclk), -18.5 ps
    merge loop +4.9 ps; bank roads into the arbiter -0.4 (u_bank4) to +44.6 ps
    SLVT 8.0% of 10,929 logic cells

The scan inputs are no longer among the worst paths. The worst path is the
``rst_n`` pin taken straight into the AXI domain, which the RTL does so that
no transfer is taken at an edge where the core is being reset. Run 12 meets
the placement target (no worse than -44 ps).

Not checked
-----------

Clocks are ideal at both levels. The margin of the bank road into the arbiter
(0.6 ps) depends on the clock tree balancing the top's arbiter registers to
the partitions' insertion delay, which is not built yet. Review row R12 (slew on
the north-edge nets) has only the placement estimate.
