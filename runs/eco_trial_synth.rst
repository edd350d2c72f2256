Trial synthesis of the quorum bit 4 change
==========================================

Review row R11 asks for the requirement 7 change to be synthesized early, to
count its cells and choose the spare gates. The change is
``eco/quorum_layer01.patch``: bit 4 of ``QUORUM`` is stored, and with it set
a pattern fires in the update in which "count at least quorum, and layer 0 or 1
hit" first holds. Per pattern the slot computes::

    reached = count == quorum and (not bit 4 or layer 0 or layer 1 set)
    late    = bit 4 and count > quorum and the hit is the first of layers 0 and 1
    fire    = newly set and (reached or late)

The first form, two full conditions on the old and the new byte, was also
synthesized.

.. list-table::
   :header-rows: 1

   * - netlist
     - all cells
     - slot 0
     - change
   * - base (SLOTS = 8)
     - 23,845
     - 2,556
     -
   * - both conditions written out
     - 28,659
     - about 3,090
     - +4,814
   * - reached or late
     - 25,784
     - 2,719
     - +1,939

What it means
-------------

Resynthesis moves much more than the change, because ABC restructures each
slot. A hand patch that keeps the existing popcount and equality compare needs
per pattern a four-bit "greater than" compare with quorum (about 7 gates), two
gates for the layer 0 and 1 term and one or two to combine, about 10 to 12
gates. That is 80 to 96 per slot, 640 to 770 per bank, against the
requirement's 150 added cells. The plan's figure of about three gates per
pattern does not hold for the literal rule.

The ECO can stay within 150 added cells only if most of its gates are spares
placed beforehand. Each slot region then needs about 100 spare gates (NAND2,
NOR2, AOI21, OAI21, XNOR2 and INV in about equal numbers, with inputs tied),
not the 24 the plan assumed. The slot regions are 23 to 44% dense
(:doc:`bank_place`), so there is room. This is open and goes with the first
routed database.

Not checked
-----------

Neither trial netlist was placed, and no hand patch has been written yet.
