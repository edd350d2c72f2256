Quorum bit 4 patch on the ECO-ready base
========================================

The first sign-off netlist did not hold the patch: 45 of 64 patterns lacked a
compare bit, and the spare mix was short of the patch's kinds
(:doc:`eco_rectification`). The base was changed so that it does, and the fit
was shown on the new synthesized netlist before the rebuild (commit b9e5098).

Base changes
------------

* Each pattern's compare bits (count bit xnor quorum bit) and its fire net are
  ``(* keep *)`` nets in ``pr_bank_slot.sv``.
* The slots read the quorum in use, which each bank takes from ``QUORUM``
  only at event boundaries of its update stage (review finding T2).
* The queue's clock gates take a write enable from the update stage's valid,
  newly-set bits and the tail's state, not from the fire nets. The tail entry
  is written whenever a hit may fire and turns live only on a fire.
* ``flow/scripts/spares.tcl`` places 158 spares in each slot region, by kind
  from the patch's gate form.
* The flow times paths through the fire nets against the period less 190 ps
  (Specification, ECO margin).

The bench (15 of 15 at the partition), coverage (lines 100%, branches 97.3%),
mutants (27 of 30, control 20 of 20, the same three survivors as before) and
the first RTL's workload and boundary traces (``same as recorded``) pass on the
changed RTL.

Patch form
----------

The gate form, per pattern, with ``e`` the kept compare bits, ``q`` the
quorum in use and ``b0``, ``b1`` the pattern's layer bits from the flops::

    g0..g2    = NOR2(e_i, q_i)                 count bit i above quorum bit i
    above_low = AO21(e1, g0, g1)
    above     = AO21(e2, above_low, g2)        count[2:0] > quorum[2:0]
    allowed   = NAND3(q4, ~b0, ~b1)
    kept      = AND2(fire, allowed)
    not_both  = OR2(~b0, ~b1)
    late      = AND3(newly, not_both, shared)
    fire_new  = AO21(above, late, kept)

Each slot shares ``shared = valid & q4 & ~q3 & (q2 | q1 | q0) & layer 0 or
1`` (AND2, NAND3 and two AND3) and inverters for ``q0``, ``q1``, ``q2`` and ``q4`` and for
``newly`` where its positive net is missing. ``eco/patch_form.py`` compares
the form with the RTL patch in all 262,144 register states (0 differ) and the
RTL patch with the rule of Specification in the 196,608 states the pipeline
can hold (0 differ). With one term left out of ``late`` it fails (498 states).

Fit on the synthesized netlist
------------------------------

``eco/fire_nets.py`` and ``eco/patch_fit.py`` on the trial synthesis of the
changed RTL (flattened ``1_synth.v``, 17 s each):

::

    slot 0: compare bits 32 of 32, count bits 16 of 32
    ...
    PASS fire_nets: 64 of 64 fire nets found
    slot 0: 93 gates: AND2x2 9 of 12, AND3x1 10 of 14, AO21x1 24 of 32, INVx1 9 of 18,
            NAND3x1 9 of 12, NOR2x1 24 of 32, OR2x2 8 of 12
    bank: AND2x2 72, AND3x1 80, AO21x1 192, INVx1 91, NAND3x1 72, NOR2x1 192, OR2x2 64
    spare gates used 763 of 1264 placed; new cells 7
    PASS patch_fit

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - planned
   * - new cells
     - 150
     - 7 (two bit 4 flops, their two muxes, the read-back term and a buffer)
   * - moved cells
     - 400
     - 0 planned: unchanged cells are locked while the new ones are legalized
   * - spare gates used
     - 1,264 placed
     - 763, no slot short of a kind

The seven new cells are counted from the plan, not synthesized. On run 27 the
four quorum flops sit on one leaf (``clknet_leaf_75_clk_regs``, a BUFx12f with
10 sinks) with their scan inputs from the chain's hold buffers. The bit 4
flops go on the same leaf and into the chain behind ``quorum[3]``; the rebuilt
base is checked for the same before the ECO.

Timing of the form
------------------

``eco/patch_fit.py --write`` put the form into the trial netlist as new cells.
OpenSTA at SS, ideal clocks and no wires, worst path through a fire net:

.. list-table::
   :header-rows: 1

   * - endpoint
     - base ps
     - patched ps
     - lost ps
   * - queue mask
     - +335.2
     - +187.3
     - 148
   * - ``live``
     - +246.8
     - +63.7
     - 183
   * - ``tail``
     - +234.5
     - +57.2
     - 177
   * - full count
     - +195.1
     - +6.5
     - 189

The first patched netlist took the positive quorum bits from the quorum's own
72-load net and lost 630 ps; the form now inverts them again in each slot.

Placement with the margin
-------------------------

A trial of the flow to placement (4 threads, ``/var/cache`` scratch, not a
numbered run) with the 190 ps margin met it: the worst path through a fire net
had +36.5 ps against the shortened period (``tail``), +40.4 ps (full count),
+45.9 ps (``live``) and +113.5 ps (mask), so about 226 ps at the full period.
The same trial built the tree and placed the 1,264 spares (largest
legalization move 0.8 um, 58% utilization).

On the routed base
------------------

The partition of run 28, built from the inputs of commit ae7fb6e (the netlist
freeze), was
checked the same way on its routed netlist ``6_final.v``:

::

    spares counted in the netlist: slot 0 158, ..., slot 7 158
    slot 0: 96 gates: AND2x2 9 of 12, AND3x1 10 of 14, AO21x1 24 of 32, INVx1 12 of 18,
            NAND3x1 9 of 12, NOR2x1 24 of 32, OR2x2 8 of 12
    spare gates used 763 of 1264 placed; new cells 7
    PASS patch_fit

Every pattern keeps its fire net and its compare bits through scan insertion,
repair and routing. The margin holds: with the flow's constraints, extracted
parasitics and SS, the worst paths through the fire nets have +26.8 ps (full
count), +29.2 ps (``tail``), +31.9 ps (``live``) and +51.3 ps (mask) against
the period less 190 ps, so +216.8 ps and more at the full period.

The quorum flops ``u_cfg/quorum[0..3]`` sit on ``clknet_leaf_77_clk_regs``
(a BUFx12f with 9 sinks), and the quorum in use ``quorum_active[0..3]`` on
leaves 247, 252 and 256 (10 sinks each). The two bit 4 flops go onto leaf 77
and leaf 247, and into the chains behind ``u_cfg/quorum[3]`` and
``quorum_active[0]``.

Not done
--------

The patch was not placed or routed, so the wires to the spare rows are not in
the 190 ps. The new cells in the configuration target were not synthesized.
