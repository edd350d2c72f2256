Loop slack by RTL revision
==========================

Requirement 6 asks for the slack of the two loops at each revision of the RTL,
and each revision must reproduce the first RTL's top-port traces on the
sustained workload and on the event-boundary run (``tests/cases``). Only the
first RTL exists so far.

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

All three figures are at SS with ideal clocks and placement parasitics. With
the partition's clock tree and global route (runs/bank_cts_route), the
partition's worst path is +10.3 ps and is a queue clock-gate enable, not the
bitmap loop.
