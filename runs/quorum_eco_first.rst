Quorum bit 4 ECO, first runs on run 30's partition
=================================================

The quorum bit 4 change (requirement 7) was made for the first time, with the
committed ECO files, on run 30's routed partition:

.. code-block:: text

    make -f Makefile -f eco/eco.mk eco-sources
    signoff run signoff/pr_bank_eco.toml --only design,bench -j 4 --out build/signoff_eco_rtl
    eco/compare_traces.sh
    make -f Makefile -f eco/eco.mk THREADS=4 ECO_CPUS=11-14 synth-pr_bank_eco
    make -f Makefile -f eco/eco.mk THREADS=4 ECO_CPUS=11-14 eco-pr_bank
    signoff run signoff/pr_bank_eco.toml -j 4 --out build/signoff/pr_bank_eco_full

RTL
---

Both patches applied without fuzz. On the patched RTL, design (14 of 14) and
bench (15 of 15, 1 hit per cycle, latency 13 cycles) passed in 157 s, and with
bit 4 clear the workload and event-boundary traces were the same as recorded
(1,481 s). The patched RTL synthesizes to 25,733 cells.

Physical change
---------------

The first change script routed clean but timed badly: -101.6 ps on the fire
paths and -251.6 ps on ``cfg_rdata[4]`` at SS, and 414 ps of slew on the QN of
``u_cfg/quorum[4]`` against 320 ps. The script was changed so that the
read-back gates sit beside their AO32, ``quorum[4]`` drives its 90 um load
through a BUFx4f, the broadcast buffers are BUFx12f, the late enable has its
own inverter, and each pattern's fire gate is a new AO21x2 beside its patch
gates in place of a spare AO21x1. A second route stopped with DRT-1231 on
``g_slot\[3\].u_slot/update_bits\[55\]$_DFF_P_/SI``, next to a new AO21x2;
``eco_route.tcl`` now also reroutes the nets of cells within half a micron and
one row of a new or moved cell. A third had a cell named as a net, which
Yosys rejects when sign-off reads the netlist, and four cells were renamed.

The fourth run routed clean (violations 4,580, 278, 167, 2, 0; no antenna
violations) in 28 minutes:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - cells added
     - 81 (2 scan flops, 64 AO21x2, 7 BUFx12f, 1 BUFx4f, 2 OA211, 3 NAND2 and NOR2, 1 AO21, 1 INV)
     - 150
   * - cells moved
     - 0
     - 400
   * - spare gates used
     - 736 (INV 128, AND2 72, NAND3 72, AND3 80, NOR2 192, AO21 128, OR2 64)
     -
   * - nets rerouted
     - 2,976
     -
   * - setup at sign-off, SS
     - +18.3 ps
     -
   * - hold at sign-off, SS and FF
     - +11.8 ps, +11.3 ps
     -

The bit 4 flop sits behind ``update_layer[1]`` on the leaf of
``quorum_active[3]``, not where :doc:`eco_patch_fit` planned it, and the
frozen check accepts it there.

Sign-off
--------

``SIGNOFF FAIL`` with 26 checks passed. Slack, electrical, clocks, frozen,
drc, lvs, ir, routing, mutants, coverage and goals passed. Three failed:

.. code-block:: text

    equiv:   74 of 3881 registers' next states differ from the synthesised netlist
             (full_count, live and tail in every slot)
    rtl:     88 of 3863 registers differ from the RTL
    gatesim: random,eco_random: road ... was never fired;
             eco_late_low: road ... after 12 cycles, earlier than the pipeline allows

The base netlist carries each fire signal on a second net as well as the kept
``fire[p]``. For example the AND5 ``g_slot[0].u_slot/_2543_`` drives net
``_0691_``, which feeds the buffer to ``fire[1]`` and the repair buffer
``place3853``, and the queue's fill and fire count logic hangs off that
buffer. The change script moves only the loads of the named ``fire[p]`` net,
so the queue still counts the base's fires while the queue mask registers,
which read ``fire[p]``, match the patched RTL. The fix is to move the loads of
every net in each fire signal's buffer tree. The record row is not written
(``--record`` was not given), and the flow's own ``final_func.txt`` still
applies its 190 ps fire-path margin to the old fire nets, which shows as 11
paths at about -169 ps there.

Second run: the fire signal's buffer trees
------------------------------------------

The change script now walks up from each ``fire[p]`` through its buffers to
the driving gate's net and moves every load of that buffer tree, other than
the tree's own buffers, to ``road_fire[p]`` (663 loads). A session on the base
database checked before the route that no load of the 64 trees was left
outside the patch. The route was clean (4,537, 260, 148, 2, 0 violations; 81
cells added, 0 moved, the same 736 spare gates), and sign-off failed on five
checks:

.. code-block:: text

    equiv:   4 of 3881 registers' next states differ: g_slot[7].u_slot.full_count[0] ... [3]
    rtl:     the same 4; 8 of 2280 macro inputs (ren_in of each slot's bitmap SRAM) undecided
    gatesim: test=axi,random,eco_random: event 20: 28 roads fired, 23 sent, but 6 reported dropped
    slack:   setup/func/SS -40.8 ps, g_slot[7].u_slot/update_bits[57]$_DFF_P_/QN to
             g_slot[7].u_slot/full_count[1]$_SDFF_PN0_/D; 27 of 10085 endpoints miss
    record:  no row (run without --record)

In slot 7, ``fire[0]``, ``fire[1]`` and ``fire[3]`` reach part of the queue
logic through inverters (for example NAND2 ``_2602_`` and INVx2 ``_2603_``),
which the buffer walk does not follow. Those loads need an inverted copy of
``road_fire[p]``. The setup miss is real: ``full_count`` now reads the patched
fire signal through the kept AND2 and the AO21x2 of ``road_fire[p]`` driving
about 12 loads, about 257 ps more than the base, where the base keeps 216.8 ps
(:doc:`eco_patch_fit`). The ECO margin of the specification did not count the
fill and fire-count paths' extra load. Moving the repair buffers as a whole
onto ``road_fire[p]`` would cut that load; it has not been tried.

Third run: inverted fire nets and the fire-count paths
------------------------------------------------------

The change script now walks from each ``fire[p]`` up through buffers and
inverters to the driving gate and keeps track of polarity. The chain from that
gate to ``fire[p]`` stays, to feed the kept AND2. Readers of same-polarity nets
move to ``road_fire[p]``, inverters hanging off the tree move as a whole, and
readers of inverted nets on the chain move to a new INVx2 at their centre
(slot 7, patterns 0, 1 and 3 only). Before the route the script stops unless
each old tree reaches only its kept AND2 and the new tree reaches the same
readers with the same polarity; all 64 trees passed.

For setup, the AO21x2 of ``road_fire[p]`` is SLVT, and the spares on the fire
paths (per pattern 3 NOR2, 2 AO21, the kept AND2 and the late AND3, and 2 AND3
a slot) are swapped to SLVT in their own footprint, 528 swaps. The four queue
entry mask readers of each pattern, which feed registers directly with about
140 ps to spare, hang behind one more spare AO21 a pattern with its AND inputs
on the tie net. That cuts the fanout of ``road_fire[p]`` from up to 12 to 4 to
10. Moving each base repair buffer's input onto ``road_fire[p]`` as a whole was
tried in a timing session first and rejected: some of those buffers carry the
fire-count readers (``place3799`` in slot 6), which then took one stage more.
``eco_route.tcl`` keeps a cell swapped within its footprint locked and gives
its neighbours no reroute halo; without that, a first launch moved 60 base
cells and was stopped.

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
   * - cells added
     - 81
     - 84 (3 INVx2 more)
   * - cells moved
     - 0
     - 0
   * - cells resized in their footprint
     - 0
     - 528
   * - spare gates used
     - 736
     - 800 (AO21 192)
   * - nets rerouted (sign-off)
     - 2,976
     - 3,104
   * - route violations by iteration
     - 4,537, 260, 148, 2, 0
     - 4,564, 221, 126, 1, 0 (20.5 minutes at 4 threads)
   * - setup at SS
     - -40.8 ps
     - +20.6 ps (fire paths +20.8 ps at ``g_slot[7].u_slot/full_count[1]``)
   * - hold at SS, FF, TT
     - +11.8, +11.3 ps
     - +12.1, +11.2, +10.9 ps
   * - SLVT share of the partition
     - 8.3%
     - 10.0%

``signoff run signoff/pr_bank_eco.toml --record`` ended in ``SIGNOFF PASS``
(29 checks passed, 5 not applicable): equiv, rtl, gatesim (24 of 24), frozen,
slack, goals, drc, lvs and mutants (27 of 30, the base's three survivors) among
them. The rtl check notes that 41 of 14,001 compare points rest on 20,000
random cycles, not a proof. 64 nets of the old fire trees now end without
loads, at base repair buffers whose readers moved; the frozen placement keeps
those buffers. The project's own checks were not run on the ECO partition, and
its ``final_func.txt`` still applies the 190 ps fire-path margin to the old fire
nets, which sign-off does not.
