Loop slack by RTL revision
==========================

Requirement 6 asks for the slack of the two loops at each revision of the RTL,
and each revision must reproduce the first RTL's top-port traces on the
sustained workload and on the event-boundary run (``tests/cases``).

.. list-table::
   :header-rows: 1

   * - revision
     - traces
     - bitmap update loop (worst slot)
     - top merge loop
     - bank road into the arbiter
     - from
   * - first RTL
     - recorded
     - +342 ps
     - +4.9 ps
     - -0.4 ps
     - :doc:`bank_place` R5, :doc:`top_place` run 12
   * - frozen RTL (commit 2be95b3), run 27
     - same as recorded
     - +22.1 ps (``update_newly``)
     - +28.7 ps (``occupied[14]``)
     - +11.6 ps (into ``occupied[14]``)
     - :doc:`top_seventh_pass`; routed, extracted, SS
   * - ECO-ready base (commit ae7fb6e), run 28
     - same as recorded
     - +20.4 ps (``update_newly``, sign-off)
     - top not routed
     - -7.6 ps at global route with the flow's 10 ps margin
     - :doc:`eco_ready_base`
   * - ECO-ready base, run 30
     - same as recorded (run 28's sources)
     - +20.4 ps (``update_newly``, sign-off)
     - +21.8 ps (``above_last[7]``)
     - +12.6 ps (into ``above_last[7]``)
     - :doc:`rebuild_30`; routed top after its ECO, own extraction, SS, flow constraints
   * - ECO-ready base, run 32
     - same as recorded (run 28's sources)
     - +20.4 ps (``update_newly``, sign-off)
     - +13.4 ps (``above_last[7]``)
     - +4.3 ps (into ``above_last[7]``)
     - :doc:`top_port_lines`; top signed off, loops from its own extraction, SS, flow constraints
   * - ECO revision (quorum bit 4), run 32's top
     - same as recorded with bit 4 clear (:doc:`quorum_eco_first`)
     - +20.6 ps (``g_slot[4]`` ``update_newly[2]``, sign-off of the revised partition)
     - +13.4 ps (``above_last[7]``)
     - +4.2 ps (into ``above_last[7]``)
     - :doc:`quorum_eco_first`, :doc:`top_port_lines`; top on the revised partition's views
   * - round-robin merge and AXI reset mend (commit 0257896), run 33
     - same as recorded (the first RTL with the merge's mask corrected, below)
     - partition unchanged (run 30's figure)
     - +41.6 ps (``occupied[18]``)
     - +104.1 ps (into ``arbiter_data[16]``)
     - :doc:`top_clear_channels`; routed top before its ECO, which did not finish; own extraction, SS, flow constraints
   * - round-robin merge and AXI reset mend, run 34 (centre channel rows)
     - same as recorded (the first RTL with the merge's mask corrected, below)
     - partition unchanged (run 30's figure)
     - +25.2 ps (``occupied[6]``)
     - +9.6 ps (into ``arbiter_data[16]``); +9.5 ps on the revised partition's views
     - :doc:`top_channel_rows`; final top after its ECO stages, own extraction, SS, flow constraints
   * - round-robin merge and AXI reset mend, run 35 (delay lines for port registers over the slew limit)
     - same as recorded (the first RTL with the merge's mask corrected, below)
     - partition unchanged (run 30's figure)
     - +25.2 ps (``occupied[6]``)
     - +9.6 ps (into ``arbiter_data[16]``); +9.5 ps on the revised partition's views
     - :doc:`top_port_slew_lines`; final top after its ECO stages, own extraction, SS, flow constraints

The first RTL's merge stored the banks below the last grant as the banks
after it, so it served the lowest requesting bank. The workload trace has
banks contending on the lane, and its reference is therefore recorded from
the first RTL (commit 71a98da) with that one line corrected
(``above_last <= any_below(grant)``) by ``tests/cases/record_traces.sh`` at
that commit. The event-boundary trace has no contention and did not change.
The rows above run 33 were measured on the merge before the correction.

The first RTL's figures are at SS with ideal clocks and placement
parasitics. Run 27's come from OpenSTA on the routed databases with their
extracted parasitics (``scripts/loop_slack.tcl`` for the top, a report to
the ``update_bits`` and ``update_newly`` registers for the partition, which
gave +25.8 and +22.1 ps); run 28's partition figure is its sign-off setup
slack, whose worst path is the loop.

For the first RTL, with the partition's clock tree and global route
(runs/bank_cts_route), the partition's worst path was +10.3 ps and was a
queue clock-gate enable, not the bitmap loop.
