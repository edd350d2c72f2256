RTL revision: event numbers, closes and run control
===================================================

A second review of the plan found that 3-bit event tags can collide, that
forced closes override ``CLOSE_DELAY``, and that a stop in mid-event leaves
stale word-valid state (``doc/design_review.rst``, rows S1 to S6). The RTL now
carries the full 8-bit event number, closes every event exactly D cycles after
its end with no forced close, and applies ``CTRL.run`` only at event
boundaries. The partition reports an event's full-queue drops at its
end-of-event marker and its close discards two cycles after the close, and the
top keeps the end reports in a 128-entry table. The partition was synthesized
and placed four times (8 threads, SS, ideal clocks) before the revision held
its placement slack.

Placement runs of the partition
-------------------------------

.. list-table::
   :header-rows: 1

   * - try
     - change
     - WNS ps
     - TNS ps
     - worst path
   * - E1
     - first form of the revision
     - -77.2
     - -1,481
     - ``quorum`` to ``discard_count``: the fires of a hit whose own close
       shared its word were counted into the close discards in the same cycle
   * - E2
     - ``CLOSE_DELAY`` of 0 acts as 1, so a close never shares its marker's
       word and the slot's discard count no longer depends on the fires
     - -23.4
     - -111.0
     - slot ``head`` through the merge's round robin (``take``) into the
       subtraction of a head road taken in the cycle of its close
   * - E3
     - that taken road is registered apart and subtracted in the bank merge
     - +45.7
     - 0
     - none below +45.7 ps

Synthesis of E3's RTL gave 25,319 cells for the partition (23,845 for the
first RTL). The partition's ``drop_count`` port is 9 bits wide, since a close
finds at most 256 roads in the slot queues. With 14 bits the top five were
constant, and the top's synthesis left 40 flops behind them unconstrained
(``check_setup`` stopped the top's repair stage).

Loop slack
----------

.. list-table::
   :header-rows: 1

   * - revision
     - traces
     - bitmap update loop (worst slot)
     - top merge loop
   * - first RTL
     - recorded
     - +342 ps
     - +4.9 ps
   * - event rules (E3)
     - equal to the first RTL's
     - +344.1 ps (slot 5)
     - see :doc:`top_place`

The bitmap figure is from the partition's placement report (``report.tcl``,
SS, ideal clocks, placement parasitics). ``CLOSE_DELAY`` keeps its reset value
of 64 and ``FORCED_CLOSES`` reads 0, so the workload and event-boundary traces
of the first RTL are reproduced exactly (``tests/cases/record_traces.sh
--compare``). With a reset value of 48 they differed in 756 and 156 lines, all
from end-of-event words moving 16 cycles earlier.
