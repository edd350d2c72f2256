First synthesis of pr_bank and the choice of SLOTS
==================================================

The first complete RTL of the partition was synthesized by the ORFS stage of
our flow (``make synth-pr_bank``) at the slow corner, with an empty adder map,
``SYNTH_ARGS = -noabc`` and hierarchy kept.

What we saw
-----------

The first run let Yosys map all three threshold voltages::

    RVT 48.6%, SLVT 30.0%, LVT 21.4%      23,854 cells, 16,284 um2

SLVT above 25% of the cells breaks the specification's limit. Synthesis now maps
LVT and RVT only (``*_ASAP7_75t_SL`` in the synthesis don't-use list), and the
placement repair may swap single cells to SLVT where a path needs it. The same
RTL then gave::

    RVT 58.7%, LVT 41.3%, SLVT 0          23,845 cells, 16,289 um2 with macros
    3,648 flops, 19 clock gates, 13,483 um2 of macros, about 2,806 um2 of cells

SLOTS
-----

The plan sets ``SLOTS`` after the first synthesis to the value whose cell count
is nearest 21,000. We synthesized ``SLOTS`` = 7 with the same settings
(``VERILOG_TOP_PARAMS="SLOTS 7"``, scratch build) for the comparison.

.. list-table::
   :header-rows: 1

   * - SLOTS
     - all cells
     - buffers and ties
     - logic cells
     - patterns per bank
     - SRAMs in the engine
   * - 7
     - 21,451
     - 1,771
     - 19,680
     - 7,168
     - 120
   * - 8
     - 23,845
     - 1,820
     - 22,025
     - 8,192
     - 128

Counted over all cells, 7 is nearer. Counted as the sign-off size check counts
(buffers and ties aside), 8 is nearer. We keep ``SLOTS`` = 8, because it is also
the only value that gives the requirements' 8,192 patterns per bank, 512
candidate patterns per hit and 128 SRAMs. The planned size in the specification
is corrected to about 23,800 cells for the partition.

Not checked
-----------

The 7-slot netlist was not placed. Its count comes from synthesis alone.
