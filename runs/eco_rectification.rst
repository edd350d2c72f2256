Quorum bit 4 patch on the routed partition netlist
==================================================

The quorum bit 4 change is to be made as an ECO on the routed partition, with
at most 150 added cells and the spare gates that stand in each slot region
(17 rows of NAND2, NOR2, AOI21, OAI21, XNOR2 and INV, 102 gates a slot). Before
writing the patch we looked for the nets that it would start from in the
routed netlist of run 27, which is the signed-off partition.

What was run
------------

``eco/fire_nets.py`` simulates ``build/pr_bank/6_final.v`` with 2,048 random
values on every register, macro and port output, evaluates every cell from its
Liberty function, and compares each net with the RTL's ``fire[p]``, with each
pattern's count bits and with the compare bits (count bit xnor quorum bit),
both polarities. It took 17 seconds. ``eco/patch_form.py`` compares a planned
gate form of the patch with the patched RTL over all 262,144 values of the
registers it reads. Both were seen to fail once: ``fire_nets.py`` on a copy of
the netlist with one ``update_newly`` flop's output moved to a new net (``FAIL
fire_nets: 1 of 64 fire nets not found``), and ``patch_form.py`` with one NOR2
of the form changed to a NAND2 (864 cases differ).

::

    slot 0 pattern 0: fire -\g_slot[0].u_slot/_0734_ ...; compare bits 0-3 ----; count bits 0-3 ..+-
    slot 0 pattern 1: fire +\g_slot[0].u_slot/_1015_ ...; compare bits 0-3 .++.; count bits 0-3 ..-.
    slot 0: compare bits 21 of 32, count bits 11 of 32
    ...
    slot 7: compare bits 25 of 32, count bits 12 of 32
    PASS fire_nets: 64 of 64 fire nets found in build/pr_bank/6_final.v

Results
-------

Every pattern's ``fire[p]`` is a net of its own, in all 64 patterns, so the
patch can be put in at those nets and leaves the road queue as it is. The
compare is not kept whole. Synthesis merged parts of the popcount into the
equality, and the three low compare bits, which the "greater than" term needs,
stand as nets in only some patterns:

.. list-table::
   :header-rows: 1

   * - compare bits 0 to 2 in the netlist
     - patterns
   * - all three, or the count bit to make one
     - 19
   * - bit 0 missing, count bit 0 missing too
     - 21
   * - bit 2 missing, count bit 2 missing too
     - 23
   * - bit 1 missing, count bit 1 missing too
     - 1

Patch form
----------

With the three compare bits at hand, one pattern takes 11 gates of the spare
kinds. The slot shares the inverted quorum bits and one term, ``valid & bit 4
& ~quorum[3] & (layer 0 or 1)``. The fourth compare bit is not needed, because
a late firing has one of the two low layer bits clear, so the count is at most
7::

    t         = NAND2(~b0, ~b1)              b0 or b1
    kept      = OAI21(t, ~bit4, fire)        ~(fire & keep)
    not_g0    = NAND2(~e0, ~q0)
    not_g1    = NAND2(~e1, ~q1)
    s1        = OAI21(~e1, not_g0, not_g1)
    g2        = NOR2(e2, q2)
    not_above = AOI21(e2, s1, g2)            count[2:0] > quorum[2:0], inverted
    both_low  = NOR2(~b0, ~b1)
    late      = NOR2(~newly, not_above)
    not_late  = NAND2(late, shared)
    fire_new  = OAI21(not_late, both_low, kept)

``patch_form.py`` found this form equal to the patched RTL in all 262,144
cases once ``first_low_layer`` is written as "the hit is on layer 0 or 1 and
not both low bits are set". The patch as written in ``eco/quorum_layer01.patch``
differs from it in 512 cases, every one with ``update_newly`` set and the hit's
own layer bit clear, which the pipeline never produces. An equivalence check
compares the registers' next states for every value, so the ECO's RTL patch
must take the form that the gates implement.

What it means
-------------

The patch does not fit this netlist within the requirement's 150 added cells:

- The 11-gate form needs, per slot, 32 NAND2, 24 OAI21, 24 NOR2 and 8 AOI21
  against 17 of each. AOI21 and OAI21 can serve as NAND2 with an input tied
  low, but they are short themselves, and either makes a NOR2 only with a
  tie-high cell, which the spare rows do not have. That leaves about 20 new
  cells a slot, about 160 a bank, before the missing bits.
- 45 of the 64 patterns lack one compare bit and its count bit. Count bit 0
  is the parity of the eight layer bits (seven XNOR2), and count bit 2 needs
  most of a popcount. That adds several hundred gates a bank.

Two changes to the base would make the patch fit, and both reach its
synthesis and placement, so both levels would be built and signed off again:

- Each pattern's compare bits kept as nets through synthesis, for example as
  a named signal that ABC may not merge.
- A spare mix matched to the form, about 24 NAND2, 24 OAI21, 24 NOR2, 10 AOI21
  and 10 each of INV and XNOR2 per slot, which is about the present 102.

Not done
--------

No gate of the patch was placed, routed or timed. The cost of building the
missing count bits again was estimated, not synthesized. The signed-off base
is unchanged, and the patch is not yet made.
