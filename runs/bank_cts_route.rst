Partition clock tree, spare gates and routing
=============================================

These runs start from the placed partition of R5 (:doc:`bank_place`). Slow is
SS 0.63 V 100 C and fast is FF. Clock wires are estimated on M5
(``set_wire_rc -clock -layer M5``). Latencies are the mean of early and late
arrival at each register clock pin.

C1: SRAM clock pins on the nearest register leaf
------------------------------------------------

The SRAMs' clock pins were taken off before the tree was built and hung on the
nearest register leaf after it::

    before repair: WNS -101.5 ps, hold -113.9 ps (u_index/.../u_ram/wd_in[28])
    SRAM clock latency 430 ps against flops up to 374 ps (slow)
    hold repair: 3,304 endpoints, 5,180 hold buffers, +2.2% area

Each 25 fF SRAM clock pin made its SRAM the latest sink of its leaf, on top of
the SRAM's 50 ps hold. A second try (C2) hung the SRAMs on the parent of the
leaf, which slowed whole branches (flops up to 560 ps), and was stopped.

C3 to C15: where the SRAMs and the pin band join the tree
---------------------------------------------------------

Short runs of the tree step alone (about a minute each) compared clustering
distances and the level at which the SRAMs and the 306 flops of the pin band
join the tree. The band was 30 to 100 ps late, because its leaves hung on
level-4 buffers over the slot rows about 80 um away, which broke input hold
(-81 ps) and the skew of the port registers to the mean. A buffer put straight
on a high branch net loaded that net with a long wire and delayed every flop
below it. The fix is an isolation buffer beside the branch driver that drives
the long wire alone.

.. list-table::
   :header-rows: 1

   * - variant
     - flops mean ps (slow)
     - band mean / max ps
     - SRAMs mean / max ps
     - hold WNS ps
   * - C1 (leaf)
     - up to 374 max
     - not kept
     - 430 mean
     - -113.9
   * - J (SRAM and band isolated, two levels up)
     - 304
     - 304 / 358
     - 381 / 464
     - -183
   * - O (SRAM buffer at its pin, three levels up; band isolated)
     - 309
     - 306 / 362
     - 310 / 359
     - -107

Variant O puts the band within 5 ps of the flop mean at both corners and the
SRAMs level with the flops, and was taken for the full run.

C16: full clock tree stage
--------------------------

::

    before repair: WNS -97.4 ps (queue clock-gate enables, gates 155 ps ahead of
                   their flops), hold -106.5 ps, 2,572 hold endpoints
    repair: setup to +20 ps margin, hold to +15 ps margin, 3,464 hold buffers
    after:  WNS +11.3 ps slow, hold +5.7 ps fast, TNS 0, 56% utilization

Hold buffers fell from 5,180 (C1) to 3,464.

S1: spare gates
---------------

816 spare gates (102 per slot: 17 each of NAND2, NOR2, AOI21, OAI21, XNOR2 and
INV, RVT) stand in 17 rows per slot region between bitmap k-1 and bitmap k,
each row with its own tie cell, inputs tied low and ``dont_touch``. The first
try left 1,904 supply pins open, because ``global_connect`` skips
``dont_touch`` cells (ODB-0383), and the flow's supply check caught it. The
supplies are now joined first. Legalization moved cells by at most 0.8 um.

G1: global route
----------------

Layer adjustments M2 0.45, M3 0.30, M4 0.25, M5 0.20, M6 0.20, signals on M2 to
M6 and the clock on M4 to M6::

    overflow 0 on every layer; usage M2 24.1%, M3 20.3%, M4 11.1%, M5 5.2%,
    M6 18.8%; 287,546 um of wire
    on route parasitics before repair: WNS -36.3 ps, hold -23.3 ps
    repair: 18 slew buffers, 135 resized and 65 buffers for setup,
            94 hold buffers
    after: WNS +10.3 ps slow, hold +10.0 ps fast, TNS 0, 56% utilization

D1: detailed route and the final database
-----------------------------------------

Detailed routing took 83 minutes on 8 threads and converged in five
iterations::

    [INFO DRT-0199]   Number of violations = 7042.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 713.    (iteration 1)
    [INFO DRT-0199]   Number of violations = 306.    (iteration 2)
    [INFO DRT-0199]   Number of violations = 1.      (iteration 3)
    [INFO DRT-0199]   Number of violations = 0.      (iteration 4)
    [INFO ANT-0002] Found 0 net violations.

The final stage extracts parasitics and reports both modes at both corners
with the propagated clock (the flow's own report, not the sign-off run):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS ps
     - hold WNS ps
   * - func, SS
     - +34.5 (``u_cfg/cfg_rdata[11]``)
     - -4.9 (two SI pins in slot 0, TNS -9.4)
   * - func, FF
     - +237.7
     - +0.1
   * - shift, FF
     - +9,348
     - +1.8

The two hold misses at SS are scan paths (``written_bits[0]`` and
``update_bits[34]`` of slot 0), where the previous flop's output reaches the
SI pin too early. The bitmap update loop has about +38 ps at SS
(``update_newly`` registers), the loop the plan budgets most tightly.

Not checked
-----------

First sign-off run
------------------

The whole sign-off run on the routed partition gave SIGNOFF FAIL. Placement,
grid, electrical, sdc, routing, drc, lvs, bench, coverage and mutants passed.
The clock-tree stage had named each new clock buffer like its net, so Yosys
refused the final netlist and the SPEF dropped 21 nets. ``cts.tcl`` now names
them ``*_buffer``. The routed database was patched once by hand for a rerun
(21 buffers renamed), so the next ``make`` rebuilds from the clock tree. In
the rerun, parasitics, crossings, gatesim, power (125.6 mW, an estimate on
typical-only SRAM views) and lvs passed. Still failing:

* slack: scan-path hold, -16.8 ps at SS and -15.4 ps at FF (the flow's own
  report above gave +0.1 ps at FF before the rename)
* clocks: 61.2 ps of slew at TT on one clock pin, against 60 ps
* ir: 1.65% on VDD and 1.46% on VSS against the partition's 1%, at 16 and 17
  pins at row ends by bitmap 6's halo, where two clock buffers stand together
* equiv and rtl: no ``[[inserted]]`` entry for scan, now added to
  ``signoff/pr_bank.toml`` but not rerun
* structure: ``scan_out[0..3]`` reported as drivers that can fight, not yet
  explained
* record: no ``runs/signoff.csv`` row yet

The fixes, in order, are a rebuild from the tree with the naming fix, a larger
hold margin at global route or a post-route hold ECO, and keeping large clock
buffers off row ends at the macro halos.
