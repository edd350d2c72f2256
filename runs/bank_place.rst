Partition placement, runs R1 to R5
==================================

The partition is placed by our stages (floorplan, taps, grid, scan swap,
global placement with port registers and chain stitching, repair and
detailed placement) on a 192 x 168 um die with a 1.08 um core inset, aspect
1.14. The eight columns have a 23.73 um pitch. Index SRAM k sits 25 um below
the north (pin) edge and bitmap SRAM k on the south edge, both against the east
side of the column so that their west-facing pins face the column's logic. All
macros are R0. About 150 signal pins are on M5 along the north edge in
data-flow order.

R1 and R2: first placement
--------------------------

R1 used the netlist with 30% SLVT (see :doc:`bank_first_synth`). R2 is the
first complete RTL with LVT and RVT only::

    WNS +10.0 ps, TNS 0, hold +11.7 ps (ideal clocks), 53% at the floorplan
    worst: u_cfg/quorum[0] -> 220 ps of buffers -> slot 0 quorum compare
           -> g_slot[0].u_slot/fired_count[3]

The quorum register is broadcast across the whole slot row. A per-slot copy in
the RTL would remove the buffering, but it is not needed yet.

R3: setup margin
----------------

Repair now keeps 45 ps (5% of the period) of setup margin for the clock tree
(``repair_timing -setup_margin 45``). WNS went to +47.9 ps by 70 threshold
swaps, one upsize and six buffers. The worst path became the bank merge
round robin (``g_slot[7].u_slot/live[3]`` through ``u_merge`` to
``g_slot[6].u_slot/head[1]``).

R4: port registers under their pins
-----------------------------------

After R3 several input registers sat far from their pins (``rst_n`` 136 um,
``cfg_write`` 97 um, ``cfg_addr[13]`` 71 um) against the plan's 15 um. After
global placement every functional port register is now moved under its pin
with the gate or repeater in front of it, and legalized. The floorplan check
fails any functional port that is not registered within 15 um. At global
placement the move cost 119 ps of WNS, which repair recovered.

.. list-table::
   :header-rows: 1

   * - run
     - WNS ps
     - TNS ps
     - hold ps
     - SLVT
     - utilization
   * - R2
     - +10.0
     - 0
     - +11.7
     - 0
     - 54.2%
   * - R3
     - +47.9
     - 0
     - +11.7
     - 69 cells
     - not kept
   * - R4
     - +50.1
     - 0
     - +11.7
     - 76 cells (0.3%)
     - 54.4%

R5, a clean rebuild from the floorplan after the scripts were tidied, gave the
same floorplan and the same figures. Slot regions are 23 to 44% dense, under
the 65% that the ECO needs. The four chains hold 912 flops each.

Loops in R5
-----------

.. list-table::
   :header-rows: 1

   * - path
     - slack ps
   * - bitmap update loop, SRAM output to update register
     - +342 (slot 0) to +392
   * - write into the bitmap SRAMs
     - +250
   * - index gather to the slot field registers
     - +361 to +464
   * - index read-back to ``cfg_rdata``
     - +122
   * - worst (quorum broadcast to a slot queue clock-gate enable)
     - +50.1

Shift mode (10 ns) has +9,161 ps.

Not checked
-----------

Nothing after placement exists: no clock tree, no hold with a real tree, no
routing, IR drop, DRC or LVS. The clock-gated queue flops are untimed in the
flow's shift report, because OpenSTA passes no edge through a gate whose SE is
held at 1. Sign-off times them itself. The check measures slot density per
region, not in local bins.
