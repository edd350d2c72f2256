Runs
====

Every run below was made on this repository's flow at 8 threads. Timing is at
SS (0.63 V, 100 C) with 5% derates and 25/8 ps uncertainty. Placement runs
have ideal clocks and placement parasitics. The partition's clock-tree and
global-route runs have a built tree and route parasitics, with hold at FF. Figures that rest
on the SRAMs' typical-only views are estimates. Overflow is from a global route
made for the report only.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - cells
     - area um2
     - record
   * - bank R1
     - pr_bank
     - placed
     - not kept
     - not kept
     - not kept
     - not run
     - not run
     - 23,854
     - 16,284
     - :doc:`bank_place`
   * - bank R2
     - pr_bank
     - placed
     - +10.0
     - 0
     - +11.7
     - not run
     - not run
     - 23,845 (synth)
     - 16,289 (synth)
     - :doc:`bank_place`
   * - bank R3
     - pr_bank
     - placed
     - +47.9
     - 0
     - +11.7
     - not run
     - not run
     - not kept
     - not kept
     - :doc:`bank_place`
   * - bank R4/R5
     - pr_bank
     - placed
     - +50.1
     - 0
     - +11.7
     - not run
     - not run
     - 23,915
     - 54.4% util
     - :doc:`bank_place`
   * - bank C16/G1
     - pr_bank
     - global route
     - +10.3
     - 0
     - +10.0 (FF)
     - 0
     - not run
     - not kept
     - 17,679
     - :doc:`bank_cts_route`
   * - bank D1
     - pr_bank
     - routed, extracted
     - +34.5
     - 0
     - -4.9 (SS), +0.1 (FF)
     - 0
     - 0 (router)
     - not kept
     - 17,679
     - :doc:`bank_cts_route`
   * - top 1
     - pr_engine
     - placed
     - -245.1
     - -24,042
     - +40.4
     - not run
     - not run
     - 11,541
     - 79% util
     - :doc:`top_place`
   * - top 3
     - pr_engine
     - placed
     - -90.3
     - -1,700.8
     - +40.4
     - 0
     - not run
     - 11,607
     - 79% util
     - :doc:`top_place`
   * - top 5
     - pr_engine
     - placed
     - -21.5
     - -296.3
     - +40.2
     - 0
     - not run
     - 11,106
     - 79% util
     - :doc:`top_place`
   * - top 6
     - pr_engine
     - placed
     - -68.1
     - -414.1
     - +40.3
     - 0
     - not run
     - 11,028
     - 79% util
     - :doc:`top_place`
   * - top 8
     - pr_engine
     - placed
     - -1.9
     - -3.8
     - +40.2
     - 0
     - not run
     - 10,897
     - 79% util
     - :doc:`top_place`
   * - top 11
     - pr_engine
     - placed
     - -72.6
     - -154.6
     - +15 (FF)
     - not run
     - not run
     - not kept
     - 79% util
     - :doc:`top_place`
   * - top 12
     - pr_engine
     - placed
     - -18.5
     - -278.7
     - +40.6
     - not run
     - not run
     - 10,929
     - 79% util
     - :doc:`top_place`
   * - top 13
     - pr_engine
     - global route
     - -161.8
     - -897.6
     - -9.0 (FF)
     - 0
     - not run
     - not kept
     - not kept
     - :doc:`top_cts_route`
   * - slots 7
     - pr_bank
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 21,451
     - not kept
     - :doc:`bank_first_synth`
   * - ECO trial
     - pr_bank
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 25,784
     - not kept
     - :doc:`eco_trial_synth`
   * - bank T1
     - pr_bank
     - global route
     - +10.5
     - 0
     - +23.3 (FF)
     - 0
     - not run
     - not kept
     - 17,798
     - :doc:`bank_tree_rework`
   * - bank E1
     - pr_bank
     - placed
     - -77.2
     - -1,481
     - not kept
     - not run
     - not run
     - not kept
     - not kept
     - :doc:`rtl_event_rules`
   * - bank E2
     - pr_bank
     - placed
     - -23.4
     - -111.0
     - not kept
     - not run
     - not run
     - not kept
     - 17,425
     - :doc:`rtl_event_rules`
   * - bank E3
     - pr_bank
     - placed
     - +45.7
     - 0
     - +11.7
     - not run
     - not run
     - 25,319 (synth)
     - 17,523
     - :doc:`rtl_event_rules`
   * - bank S2
     - pr_bank
     - signed off: FAIL (ir, slack, clocks)
     - +28.1
     - 0
     - -2.3 (FF)
     - 0
     - 0
     - 25,915 (synth)
     - 32,256 die
     - :doc:`signoff_bank_second`
   * - bank S3
     - pr_bank
     - signed off: PASS
     - +1.6
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 25,915 (synth)
     - 32,256 die
     - :doc:`signoff_bank_third`
   * - top 14
     - pr_engine
     - placed
     - -289.7
     - -82,707
     - not kept
     - not run
     - not run
     - not kept
     - 79% util
     - :doc:`top_second_pass`
   * - top 15
     - pr_engine
     - placed
     - -26.9
     - -44.2
     - +39.8
     - not run
     - not run
     - 15,918
     - 79% util
     - :doc:`top_second_pass`
   * - top 16
     - pr_engine
     - global route
     - -77.3
     - -561.6
     - +1.2
     - 0
     - not run
     - not kept
     - not kept
     - :doc:`top_second_pass`
   * - top 17
     - pr_engine
     - global route (tree views)
     - -66.7
     - -736.5
     - -11.0
     - 0
     - stopped in its second iteration
     - not kept
     - not kept
     - :doc:`top_third_pass`
   * - top 18
     - pr_engine
     - global route (routed views)
     - -73.5
     - -156.0
     - +10.0
     - 0
     - stopped unfinished at 5 in its 36th iteration
     - not kept
     - not kept
     - :doc:`top_third_pass`
   * - top 19
     - pr_engine
     - routed, ECO, GDS; sign-off FAIL (setup, slew, IR, rtl)
     - -52.4 (sign-off)
     - -305.3 (sign-off)
     - met (sign-off)
     - 0
     - 0 after 10 iterations
     - 15,962
     - 80% util
     - :doc:`top_fourth_pass`
   * - top 20
     - pr_engine
     - global route (scan enable released for every repair)
     - -31.1
     - -60.0
     - +9.6
     - 0
     - not run (no database kept)
     - not kept
     - not kept
     - :doc:`top_fourth_pass`
   * - top 21
     - pr_engine
     - global route (reset gate at its loads, wide rst_n)
     - -16.9
     - -45.2
     - +9.5
     - 0
     - killed by the kernel (out of memory) at 19
     - not kept
     - 79% util
     - :doc:`top_fourth_pass`
   * - top 22
     - pr_engine
     - global route (M3 kept out of the centre channel)
     - -9.2
     - -36.1
     - +8.2
     - 0
     - stopped at 3 after 19 iterations (rst_n wide rule at the pins)
     - not kept
     - 79% util
     - :doc:`top_fourth_pass`
   * - top 23
     - pr_engine
     - routed, ECO, final report (run 22 without the wide rule)
     - -16.7 (routed, after the ECO)
     - -42.9
     - -8.8 (FF)
     - 0
     - 0 after 14 iterations
     - not kept
     - 79% util
     - :doc:`top_fourth_pass`
   * - top 24
     - pr_engine
     - routed, ECO, GDS; sign-off timing checks (M3 region over the partitions' edges too)
     - +13.0 (sign-off)
     - 0
     - -9.5 (sign-off, SS)
     - 0
     - 0 after 21 iterations
     - not kept
     - 79% util
     - :doc:`top_fourth_pass`
   * - top 25
     - pr_engine
     - routed, ECO, GDS; sign-off without the RTL-level checks (channel port-buffer rows, M7 at 5.4 um, via cut pitch, smaller clock clusters)
     - -15.7 (sign-off)
     - -47.6 (sign-off)
     - -3.3 (sign-off, SS)
     - 0
     - 0 after 12 iterations
     - 24,274 logic
     - 80% util
     - :doc:`top_fifth_pass`
   * - top 26
     - pr_engine
     - routed, ECO, GDS; whole sign-off run (folded partition views with pin limits, core reset launched early, slow-input buffers)
     - +1.4 (sign-off)
     - 0 (sign-off)
     - +2.8 (sign-off)
     - 0
     - 0 after 42 iterations
     - 25,504 logic
     - 80% util
     - :doc:`top_sixth_pass`
   * - top 27
     - pr_engine
     - both levels rebuilt from an empty build folder; routed, ECO, GDS; SIGNOFF PASS (earliest clk-to-output views for hold, buffers at heavily loaded partition outputs, shift-mode hold swaps)
     - +0.16 (sign-off)
     - 0 (sign-off)
     - +5.1 (sign-off, FF)
     - 0
     - 0 after 13 iterations
     - 25,619 logic
     - 80% util
     - :doc:`top_seventh_pass`
   * - bank 28
     - pr_bank
     - ECO-ready base (kept compare bits and fire nets, quorum in use, 1,264 spares, 190 ps fire-path margin); routed, GDS; SIGNOFF PASS
     - +20.4 (sign-off)
     - 0 (sign-off)
     - +11.1 (sign-off)
     - 0
     - 0
     - 34,625
     - 57.9% util
     - :doc:`eco_ready_base`
   * - top 28a
     - pr_engine
     - tree balanced on each partition's neighbours; stopped in global route
     - -63.4 (global route, flow margins)
     - not kept
     - not kept
     - 0
     - not run
     - not kept
     - 80% util
     - :doc:`eco_ready_base`
   * - top 28b
     - pr_engine
     - arbiter registers delayed before repair; global route
     - -93.7 (global route, flow margins)
     - not kept
     - -5.8
     - 0
     - not run
     - not kept
     - 80% util
     - :doc:`eco_ready_base`
   * - top 28c
     - pr_engine
     - delay after repair_design, broadcast registers earlier; stopped after the tree (hold repair gave up)
     - -14.7 (tree)
     - not kept
     - -56.3 (tree)
     - not run
     - not run
     - not kept
     - 80% util
     - :doc:`eco_ready_base`
   * - top 28d
     - pr_engine
     - as 28c with the delay limited by hold; global route stopped on GRT-0116
     - -26.0 (tree)
     - not kept
     - +7.4 (tree)
     - congested
     - not run
     - not kept
     - 80% util
     - :doc:`eco_ready_base`
   * - top 28e
     - pr_engine
     - as 28d, incremental routes allowed to end congested; routed, stopped before the ECO
     - -61.3 (routed, own extraction, sign-off constraints); -7.6 clk and -38.0 axi_aclk at global route
     - not kept
     - -69.2 (routed, SS, axi_aclk crossing)
     - 1 gcell
     - 0 after 22 iterations
     - 16,428 logic
     - 80% util
     - :doc:`eco_ready_base`
   * - ECO H
     - pr_bank
     - routed ECO on run 27: hold repair, 3 buffers (``eco_route.tcl``)
     - +13.4
     - 0
     - +3.9 (FF)
     - not run
     - 3 after 64 iterations
     - +3
     - not kept
     - :doc:`incremental_route`
   * - ECO S
     - pr_bank
     - routed ECO on run 27: 21 spares rewired, 1 flop added (``eco_route.tcl``)
     - +13.4
     - 0
     - -1.0 (FF)
     - not run
     - 0 after 4 iterations
     - +1
     - not kept
     - :doc:`incremental_route`
   * - run 30
     - pr_bank
     - rebuilt from the committed flow; signed off
     - +20.4 (sign-off)
     - 0
     - +11.1 (sign-off)
     - not run
     - 0
     - 24,764 at synthesis
     - 32,256 die
     - :doc:`rebuild_30`
   * - run 30
     - pr_engine
     - rebuilt; routed ECO finished (port registers, hold buffers, swaps), GDS
     - -27.1 routed before the ECO; +1.0 after it (flow margins)
     - not kept
     - -35.0 before the ECO; +0.8 after it (flow margins)
     - 0 (global route, -38.0 setup, +8.7 hold)
     - 0 after the ECO's route
     - not kept
     - 80% util
     - :doc:`rebuild_30`
   * - ECO Q1
     - pr_bank
     - quorum bit 4 change on run 30's partition, routed; fails equivalence
     - +18.3 (sign-off)
     - 0
     - +11.8 (sign-off, SS)
     - not run
     - 0 after 4 iterations
     - +81
     - not kept
     - :doc:`quorum_eco_first`
   * - ECO Q3
     - pr_bank
     - quorum bit 4 change with inverted fire nets and SLVT fire-path spares; SIGNOFF PASS
     - +20.6 (sign-off)
     - 0
     - +10.9 (sign-off, TT)
     - not run
     - 0 after 4 iterations
     - +84
     - not kept
     - :doc:`quorum_eco_first`
   * - run 31
     - pr_engine
     - run 30's routed top, ECO in two rounds, GDS, sign-off (fails clocks and hold)
     - +4.0 (sign-off)
     - 0 (sign-off)
     - -0.6 (sign-off, FF)
     - not run
     - 0 after the ECO's routes
     - not kept
     - 80% util
     - :doc:`top_eco_rounds`
   * - run 32
     - pr_engine
     - run 31's ECO result, delay lines in two rounds, hold stage, GDS, sign-off (SIGNOFF PASS)
     - +4.0 (sign-off)
     - 0 (sign-off)
     - +3.3 (sign-off)
     - not run
     - 0 after the stages' routes
     - 35,447 placed, with taps
     - 80% util
     - :doc:`top_port_lines`
   * - run 33
     - pr_engine
     - new RTL (round-robin merge, AXI reset) and clear channels; routed, ECO stopped in its incremental route
     - -129.3 (routed, flow margins)
     - -11,083
     - -75.6 (FF, flow margins)
     - 0 at global route
     - 1 after detailed route; 227 and 42 in the two ECO tries
     - 18,791 logic and 8,470 taps placed
     - 79% util
     - :doc:`top_clear_channels`
   * - run 34
     - pr_engine
     - current RTL with the centre channel's rows; ECO stages, GDS, sign-off with both partitions (fails clocks: one port register)
     - +5.0 (flat timing)
     - 0
     - +4.3 (flat timing, FF)
     - 0 at global route
     - 0 after detailed route and the stages' routes
     - 1,515 in the centre channel, final
     - 
     - :doc:`top_channel_rows`
   * - run 35
     - pr_engine
     - run 34's routed ECO; delay lines and hold stage again, GDS, sign-off with both partitions (``SIGNOFF PASS``)
     - +5.0 (sign-off)
     - 0
     - +4.3 (sign-off, FF)
     - 
     - 0 in the delay lines' route; ``drc`` passes
     - 25,149 placed at the top (sign-off); 1,515 in the centre channel
     - 79.7% util
     - :doc:`top_port_slew_lines`
   * - run 36
     - all levels
     - ``make signoff`` from a clean checkout: partition, revision and top to GDS, sign-off at every level (``SIGNOFF PASS``), hand-off and own checks
     - +5.0 (sign-off, top)
     - 0
     - +4.3 (sign-off, top, FF)
     - 
     - ``drc`` passes at every level
     - as run 35
     - 79.7% util
     - :doc:`release_run`

Top utilization counts the partitions as placed blocks. The top's own cells use
about 2,000 um2 of the 54,000 um2 of row area in the spine and end zones.

Records
-------

.. toctree::

   bank_first_synth
   bank_place
   bank_cts_route
   top_place
   top_cts_route
   eco_trial_synth
   loop_slack
   bank_tree_rework
   rtl_event_rules
   top_second_pass
   signoff_bank_second
   signoff_bank_third
   top_third_pass
   top_fourth_pass
   top_fifth_pass
   top_sixth_pass
   top_seventh_pass
   eco_rectification
   clean_rebuild
   eco_patch_fit
   abstract_fold
   top_clock_balance
   incremental_route
   rebuild_29
   rebuild_30
   quorum_eco_first
   top_eco_rounds
   top_port_lines
   top_clear_channels
   top_channel_rows
   top_port_slew_lines
   release_run
