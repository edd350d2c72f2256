Incremental route of the routed partition
=========================================

The quorum bit 4 change and any later hold repair go into the routed partition
of run 27 (``pr_bank``, ``6_final.odb``) as an ECO: the new or resized cells
are legalized with every other cell locked, and only the nets that the change
touches are routed again. ``make timing-eco-pr_bank`` never converged in its
incremental detailed route. We repeated it on a copy of run 27's database,
found the cause in the router's markers, and wrote a stage of its own,
``flow/scripts/eco_route.tcl``, which takes a routed database and a change
script. ``flow/scripts/timing_eco.tcl`` is now the hold repair as such a change
script. The Makefile does not run the new stage yet.

Every run below used the flow scripts of commit 94e678a on a copy of run 27's
databases, on 4 cores (``taskset -c 4-7``) and at most 4 threads.

Cause
-----

``timing_eco.tcl`` as it stood, on ``5_2_route.odb`` with run 27's final SPEF
(the same wires) for its parasitics, added the same 3 hold buffers as before
and routed 6 nets again. The first iteration of the detailed route took 11
minutes 36 seconds and ended with the count that the sign-off record of run
S3 reports::

    [INFO DRT-0199]   Number of violations = 291.
    Viol/Layer          M1     M2
    Metal Spacing      103    185
    Short                0      3

288 of the 291 markers name one of the clock tree's 143 nets with a
non-default rule (``CTS_NDR_0`` and the like, double spacing), 124 of these
nets in all, mostly against a supply rail right beside a clock pin::

    violation type: Metal Spacing
        srcs: net:VSS net:clknet_0_g_slot\[0\].u_slot\/g_entry\[3\].mask_clk
        bbox = (33.9300, 49.1490) - (33.9660, 49.1670) on Layer M1

The other 3 are M2 shorts at one of the new buffers.

The ruled nets taper to the default rule at their pins (1,158 ``TAPER``
records in ``6_final.def``). The router reads a routed net's wire back without
its rule records, as far as the OpenROAD source shows, and then checks every
piece of the net at double spacing. The layout itself is clean, since the same
wires pass sign-off DRC in run 27.

The markers hold because of how the router treats a database that has wires.
Its iterations 0 to 2 route only the nets without wires and never rip up a net
that kept its wires, so nothing can move the clock wires before iteration 3.
Iterations 0 and 1 each take a pass over the whole partition (7 to 12 minutes
here), and the earlier runs were stopped after three iterations at 291, 289
and 289. The first version of the stage, which extracted in the same session
and met 315,253 violations, was not run again.

Fix
---

``eco_route.tcl`` reads the routed database (``6_final.odb`` unless
``ECO_DB`` names another) and writes its results to ``ECO_DIR``:

* Fill is removed, and every cell's master and place and every net's pins and
  wire length are recorded.
* The incremental global route is opened with the flow's layers and
  adjustments, and the change script (``ECO_CHANGE``) is sourced.
* Every cell that is neither new nor resized is locked for
  ``detailed_placement`` and unlocked after it, and moved cells are counted.
* A net loses its wires when its pins changed or one of its cells moved or
  changed master. The incremental global route is closed with
  ``-allow_congestion``, so that it rips up no other net. In both runs only
  those nets were left without wires.
* Every net with a non-default rule that keeps its wires is routed without
  the rule, which its wires already meet, and gets it back after the route.
* Detailed route, antenna check, fill, supply check, a summary
  (``reports/eco_summary.txt``), then database, DEF and netlist. The stage
  fails when violations remain.

With the rules taken off, the hold repair's first iteration ended with 3
markers instead of 291, all three M2 shorts at the new buffer. The spare trial
routed clean: its 74 markers after iteration 0 lay between new and kept nets,
the two incremental iterations brought them to 14 and 15, and the first
iteration that may rip up kept nets left none.

Results
-------

Extraction is the flow's own (``extract.tcl``) on each result, and the timing
is the flow's final report (``final_report.tcl``, functional mode), as for run
27 in the first column.

.. list-table::
   :header-rows: 1

   * - figure
     - run 27, final database
     - hold repair, as before
     - hold repair, ``eco_route.tcl``
     - spares and flop, ``eco_route.tcl``
   * - change
     - none
     - 3 hold buffers
     - 3 hold buffers
     - 21 spares rewired, 1 flop added
   * - cells moved (of 43,751)
     - none
     - 0
     - 0
     - 0
   * - nets without wires at the route
     - none
     - 6
     - 6, then 4 more
     - 59
   * - nets with other wires (DEF geometry)
     - none
     - not written
     - 5 of 36,407
     - 46 of 36,407 (39 with new pins), and 20 new nets
   * - violations by iteration
     - 0 after five iterations of the full route
     - 291, stopped in iteration 1
     - 3; second pass 10, 3, then 3 to iteration 64
     - 74, 14, 15, 0
   * - run time of the stage
     - 31 minutes at 8 threads (full detailed route)
     - 15 minutes to the end of iteration 0
     - 27 minutes
     - 23 minutes at 3 threads, 19 of them in detailed route
   * - setup, SS and FF
     - +13.4 ps, +218.5 ps
     - not run
     - +13.4 ps, +218.5 ps
     - +13.4 ps, +218.5 ps
   * - hold, SS and FF
     - -0.15 ps, -1.05 ps
     - not run
     - +15.5 ps, +3.88 ps
     - -0.14 ps, -1.04 ps

The hold figures are the flow's own report, not sign-off's (+5.5 ps at FF on
run 27). No unchanged cell moved in any run. The DEF comparison ignores taper
records and the order of a net's path pieces, because the router writes every
wire again.

The spare trial wired 21 spare gates of slot 3 (NAND2, NOR2 and AOI21 of rows
0 to 6) into a chain. Each side input is the output net of the nearest logic
cell with at least 100 ps of setup slack, and the last output drives nothing.
It added one ``SDFHx1_ASAP7_75t_L`` clocked from ``clknet_leaf_279_clk_regs``,
with scan enable and scan input from the nearest flop and D tied low by the
slot's tie cell, QN open. The partition's outputs keep their function by
construction.

What failed
-----------

* The hold repair with ``eco_route.tcl`` did not route clean. Its 3 M2 shorts
  lie at the buffer ``u_merge/hold12967``, which was legalized between locked
  cells in the crowded rows of ``u_merge``. A second pass that took the wires
  off the 4 nets named in the markers gave 10 markers and then the same 3,
  which held to iteration 64. The second pass was then taken out of the stage.
  The run's database was written, its DEF under a truncated name and its
  netlist not at all, because the script file was replaced while the run read
  it.
* With two free sites kept on each side of the new cells during legalization
  (``set_placement_padding -instances``), the hold repair's first iteration
  ended with 2 M2 shorts. That run was stopped in iteration 1 for lack of
  time, before the first iteration that may rip up kept nets, and the padding
  is not in the stage.
* DRT's own check of the unchanged ``5_2_route.odb`` (``check_drc``) lists 359
  markers of other kinds (244 EOL keep-out, 61 same-net spacing, 24 corner
  spacing), where the router ended with none and sign-off DRC passes. We did
  not follow this up.

Not checked
-----------

* Sign-off (DRC, LVS, timing with the 5% derates) on either result.
* The function of the spare trial, except by construction. No equivalence run.
* Shift-mode timing, and the partition views that the top would read.
* Antennas: ``check_antennas`` passes, but the ASAP7 technology LEF has no
  antenna rule.
* The stage's wire comparison in its summary was changed to wire length alone
  after these runs (the router writes every wire again, so the opcode count
  changed on every net) and has not been run in that form.

On the frozen base
------------------

``make eco-route-trial-pr_bank`` ran the same change on run 28's routed
partition (the ECO-ready base, 1,264 spares), at 2 threads on one core beside
the top's detailed route. It took 61 minutes and wrote::

    cells_new_or_resized 1
    cells_moved 0
    cells_removed 0
    nets_routed_again 60
    route_violations 0

The detailed route went 83, 5, 0. The stage's own count of nets whose wire
length changed reads 35,027; that figure disagrees with the exact DEF
comparison made on run 27 (46 nets) and has not been checked. Sign-off was
not run on the result.
