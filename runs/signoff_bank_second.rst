Partition sign-off on the frozen RTL
====================================

The partition was built from the frozen RTL (commit 2be95b3) through the whole
flow at 8 threads: synthesis, floorplan, scan, placement, tree with the
measured feed levels, spares, global route, detailed route, fill, GDS and the
routed views. ``signoff run signoff/pr_bank.toml --record`` then judged it.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup (SS)
     - hold
     - notes
   * - placed
     - +45.7 ps
     - +11.7 ps
     - 56% utilization
   * - after the tree
     - +17.7 ps
     - +0.9 ps (FF)
     - 4,705 hold buffers, mean leaf arrival 344.8 ps on placement wires
   * - global route
     - +5.8 ps
     - +24.5 ps (FF)
     - overflow 0, 983 hold buffers, 58% utilization
   * - detailed route
     - +28.2 ps
     - -2.8 ps (FF)
     - 0 violations after 56 minutes, 248,181 um of wire

The flow's figures after detailed route are its own extraction and report
(``final_report.tcl``). The hold stage on the routed database found 2 misses
and added 3 buffers, but its incremental detailed route reported 315,253
violations at 30% of the first iteration and 17 GB, and was stopped, so the
final database is the detailed route without it.

Sign-off
--------

::

    SIGNOFF FAIL pr_bank (not signed off): 24 passed; failed: ir, slack, clocks
    fail hold/func/FF: -0.002322 ns, scan_in[2] to g_slot[0].u_slot/update_word[5]$_DFF_P_/SI; 1 of 10071 endpoints miss
    fail port_skew/func/SS/clk: 0.05858 ns (at most 0.044444), u_cfg/cfg_rdata[19]/CLK at 0.3263, mean 0.2677; 58 of 185 port registers over
    fail port_skew/func/TT/clk: 0.046784 ns (at most 0.044444); 27 of 185 port registers over
    fail drop/VDD: 1.1507 % (at most 1), 8.05 mV at clkbuf_5_0__f_clk_regs (38.34, 18.63)
    fail drop/VSS: 1.1379 % (at most 1), 7.96 mV at clkbuf_5_0__f_clk_regs (38.34, 18.36)

.. list-table::
   :header-rows: 1

   * - check
     - first routed partition (first RTL)
     - this run
   * - structure
     - fail (scan outputs with two drivers)
     - pass
   * - setup, SS
     - +34.5 ps
     - +28.1 ps
   * - hold
     - -16.8 ps (SS), -15.4 ps (FF)
     - -2.3 ps (FF), one endpoint
   * - clock slew, TT
     - 61.2 ps, one pin over
     - pass
   * - port skew
     - 48.7 ps (SS)
     - 58.6 ps (SS), 46.8 ps (TT)
   * - IR drop, VDD / VSS
     - 1.65% / 1.46%
     - 1.15% / 1.14%
   * - DRC, LVS, equivalence, gate-level bench
     - pass
     - pass
   * - coverage
     - lines 100%
     - lines 100% (255), branches 97.1% (67 of 69)
   * - mutants
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

Every other check passed: placement, grid, routing, parasitics, electrical,
corners, sdc, constrained, exceptions, crossings, macros, power and the bench
on RTL and netlists. The figures are in ``runs/signoff.csv``, and the misses
stand in ``signoff/pending``. Power is 125.8 mW at TT with the SRAMs' Liberty
only, an estimate.

Causes and next steps
---------------------

* The hold miss is a scan link from the partition's scan input. A repair on
  the routed database is the fix, once its incremental route is understood.
* The pin-band feeds are chosen by branch level, which leaves up to 38 ps of
  error, and they were aimed at the mean arrival of the leaf buffers on
  placement wires. The registers of the band come out 58 ps after the mean of
  all registers on the routed tree. Aiming lower and trimming with delay cells
  is next.
* The IR hot spot moved from the pin-band feed to a tree buffer at a row end
  beside a bitmap SRAM, where the rails are fed from one side. Keeping large
  clock buffers a strap pitch away from such row ends, or a strap at each
  macro edge, is next.
* Surviving mutants: two of the write mask's layer decode, a pipeline reset in
  ``pr_bank.sv`` (``index_eoe``) and the bank merge's round-robin update. They
  need a reset in mid-traffic with an end-of-event marker in the index stage,
  and a test of the order in which two slots of one bank are served.

Project checks on this build
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift.py bank``
     - pass, 4 chains, 3,874 flops, 968 to 969 each
   * - ``xprop.py bank``
     - pass, 7 control outputs known for 40 cycles after reset
   * - ``slvt_share.py bank``
     - pass, 7.2% (2,537 of 35,043)
   * - ``clock_report.tcl``
     - pass, 58% utilization, register clock arrival 227.1 / 289.2 / 351.8 ps
   * - ``flat_timing.sh bank``
     - fail, setup +28.1 ps, hold -3.6 ps (shift, fast)
   * - ``netlist_rate.sh``
     - pass, 13 cycles and 1.000 hits per cycle, on the top's synthesized
       netlist with eight copies of this routed partition netlist
