Integration notes
=================

These notes are for the chip that places ``pr_engine``. The ports, registers
and protocols are in Interface and the sizes and budgets in Specification.

Block outline and pins
----------------------

``pr_engine`` is a rectangle of 838 x 396 um (west to east by south to north)
with its routing on M1 to M7. M8 and above are free over the whole block.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - where
   * - ``hit_*``
     - west
     - M4
     - at the spine, within y 178 to 218 um
   * - ``road_*``
     - east
     - M4
     - at the spine, within y 178 to 218 um
   * - ``clk``, ``rst_n``, ``axi_aclk``, ``axi_aresetn``, ``s_axi_*``,
       ``scan_*``
     - north
     - M5
     - above the centre channel, within x 409 to 429 um
   * - ``VDD``, ``VSS``
     - whole block
     - M7
     - vertical straps 0.544 um wide, each net at a 5.4 um pitch

The LEF abstract gives the exact place of every pin.

The hit deserializers are expected next to the west edge and the road
serializers at the far east edge of the chip, which the port budgets assume.

Clocks and resets
-----------------

``clk`` (1.125 GHz) and ``axi_aclk`` (``clk`` divided by two) must come from
one source with their rising edges aligned. The block has no synchronizer, and
every path between the two clocks is timed as a synchronous path. The SDC
declares each clock on its own port from time 0, so it assumes that every
rising edge of ``axi_aclk`` coincides with a rising edge of ``clk`` at the
pins. It times the paths between the two clocks with the same uncertainty as
every other path (25 ps setup, 8 ps hold) and with no allowance for an offset
between the ports; the slack of those paths is the only room for one. In the
flat timing of run 35's signed-off netlists and parasitics (functional mode,
SS and FF, ``scripts/signoff/flat_timing.sh``), a rising edge of ``axi_aclk``
may come at most 5.5 ps after its rising edge of ``clk`` at the pins (hold
from ``clk`` into the AXI slave's read data at SS) and at most 31.3 ps before
it (hold from ``axi_aclk`` into the configuration master at FF). The TT
corner is not in that check. In scan shift both clock ports run at 100 MHz. Both resets are synchronous and active low, and Interface (section
Clocks and resets) gives the edges at which each one acts.

Timing at the pins
------------------

Budgets count from the mean clock arrival at the block's port registers. The
block uses the rest of the cycle.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
   * - ``hit_*``, ``rst_n``
     - ``clk``
     - 400 ps before the edge
   * - ``road_*``
     - ``clk``
     - 440 ps after the edge
   * - ``s_axi_*``, ``axi_aresetn``
     - ``axi_aclk``
     - 800 ps each way
   * - ``scan_*`` in functional mode
     - ``clk`` (``axi_aclk`` for chain 16)
     - 100 ps each way
   * - ``scan_*`` in shift mode
     - 10 ns clocks
     - 4 ns each way

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` or an equal
register next to the pin, and every output to see 4 fF.

Scan
----

``scan_en`` high selects shift mode. There are 17 chains. Chains 0 to 15 hold
``clk`` flops and pass through two chains of one partition each. Chain 16 holds
the ``axi_aclk`` flops. The flops have inverting outputs, so a chain inverts
or not by the number of flops on it; the flow writes each chain's order and
length. In shift mode every SRAM's enables are held low, so the index is kept.

Power
-----

Static IR drop is budgeted at 2% inside the top and 1% inside each partition.
The chip's grid must keep its own drop within what is left of the 3% per rail.
For IR analysis we assume 3 mW per index SRAM and 2 mW per bitmap SRAM.

Hand-off views
--------------

``make handoff`` writes the views of the base partition, the ECO partition and
the top into ``build/handoff``, one folder a level (``pr_bank``,
``pr_bank_eco``, ``pr_engine``). It takes the routed partition and its views
from the partition's own stages, which it runs only when their inputs have
changed, and the top from its last routed run, which it never starts.
The views of this writing come from run 36, the release run of ``make
signoff`` from a clean checkout, in which the base partition, the ECO
partition and the top each end in ``SIGNOFF PASS``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``CELL.gds``
     - The layout. Standard cells are instances of the kit's layouts. The
       SRAM cells are empty, because the kit has no layout for them. The
       top's GDS holds the base partition as cell ``pr_bank``.
   * - ``CELL.lef``
     - The abstract: outline, signal and supply pins, and an obstruction over
       the whole block on every layer the level uses (M1 to M6 in the
       partition, M1 to M7 in the top).
   * - ``CELL_CORNER.lib``
     - The timing view at one corner, with the latest clock-to-output arc of
       each output and setup and hold as tables over the transition at the
       pin.
   * - ``CELL_CORNER_min.lib``
     - The same view with the earliest clock-to-output arcs, for hold.
   * - ``CELL.v``
     - The routed netlist, without fillers, taps and supply pins.
   * - ``CELL.spef``
     - The extracted parasitics of the level's own nets, for every corner.
   * - ``CELL_MODE_CORNER.sdc``
     - The constraints of mode ``func`` or ``shift`` at one corner, resolved
       to clocks, pins and numbers.

``CELL`` is ``pr_bank`` in both partition folders and ``pr_engine`` in the
top's. The corners are the kit's libraries:

.. list-table::
   :header-rows: 1

   * - corner
     - library
     - used for
   * - ``slow``
     - SS, 0.63 V, 100 C
     - setup and hold
   * - ``typical``
     - TT, 0.70 V, 25 C
     - reference only
   * - ``fast``
     - FF, 0.77 V, 0 C
     - hold

Parasitics
~~~~~~~~~~

We extract each level once, with the kit's OpenRCX rules. ASAP7 has one set of
extraction rules and no RC corners, so the same SPEF is read at every corner
and there is no separate minimum or maximum RC. The top's SPEF holds the top's
own nets. The nets inside the partitions are in ``pr_bank.spef``.

Constraints
~~~~~~~~~~~

The project's constraints count the port budgets from the mean clock arrival
at the registers. They find that arrival through a procedure of the sign-off
installation, which the chip does not have. The hand-off SDC is therefore
written by OpenSTA's ``write_sdc`` after the project's constraints have been
read on the routed database with its SPEF, one corner a session, as sign-off
reads them. It holds the clocks (propagated), their uncertainty, the derates
(5% on cells and nets, 10% on the SRAMs), the case analysis of ``scan_en``,
the drivers and loads, and each budget as a number against the clock pin of
one register (``-reference_pin``). No file is sourced.

That register is the one nearest the mean arrival at the corner, and it is a
different one at each corner. In the functional mode of run 28's partition it
is a word-valid flop of slot 0 at SS, a mask flop of slot 4 at TT and an index
select flop at FF. Each
mode and corner therefore has a file of its own, and a chip-level run must
read the file of the corner it times.

Every file is proved to stand alone before the target ends. A fresh OpenSTA
session reads the kit's libraries and the hand-off files alone (netlist, SPEF,
SDC, and for the top the partition's views). It must give the same worst
setup and hold slack as the project's constraints on the routed database, for
the whole design and for the paths from each input and to each output, within
0.1 ps. A warning while the SDC is read, or a figure that one session has and
the other has not, fails the check as well. The check is also run on a copy of
the partition's functional SS file with the setup budget of ``hit_valid``
made 1 ps longer, and the target fails unless the check rejects that copy on
``hit_valid`` (in run 36 it read 32.963 ps against 33.963 ps).

Run 36 gave the following worst slacks. The hand-off files and the project's
constraints agreed on every figure to 0.001 ps (187 ports of each partition,
211 of the top).

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup at SS (ps)
     - setup at TT (ps)
     - setup at FF (ps)
     - hold at SS (ps)
     - hold at TT (ps)
     - hold at FF (ps)
   * - ``pr_bank``
     - ``func``
     - +20.4
     - +155.7
     - +223.1
     - +11.8
     - +11.1
     - +12.0
   * - ``pr_bank``
     - ``shift``
     - +9131.5
     - +9264.6
     - +9330.8
     - +15.3
     - +14.8
     - +13.2
   * - ``pr_bank_eco``
     - ``func``
     - +20.6
     - +155.2
     - +221.8
     - +12.1
     - +10.9
     - +11.2
   * - ``pr_bank_eco``
     - ``shift``
     - +9131.7
     - +9264.4
     - +9330.2
     - +14.9
     - +15.0
     - +13.3
   * - ``pr_engine``
     - ``func``
     - +5.0
     - +143.1
     - +191.0
     - +5.5
     - +6.8
     - +4.3
   * - ``pr_engine``
     - ``shift``
     - +5277.5
     - +5431.0
     - +5518.3
     - +7.6
     - +11.3
     - +5.4

The top's figures are timed on the base partition's views, late and early as
described below. Its functional setup at SS and hold at FF equal its sign-off
figures in run 36 (+5.04 ps and +4.31 ps).

Timing the top on the partition's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tool that times the top with the partitions as blocks reads
``pr_bank_CORNER.lib`` as the late (maximum) library and
``pr_bank_CORNER_min.lib`` as the early (minimum) one. The first view has
the latest path to each output. Hold timed on it alone is optimistic by the
spread between the latest and earliest paths out of the partition, which in
run 36's views is up to 24.0 ps at SS, 17.1 ps at TT and 13.0 ps at FF (all on
``road_valid``). In OpenSTA, with the kit's cell libraries in ``cells``:

.. code-block:: tcl

   foreach library [concat $cells pr_bank_slow.lib pr_bank_slow_min.lib] {
       read_liberty $library
   }
   define_scene slow -mode default -liberty_max [concat $cells pr_bank_slow.lib] \
       -liberty_min [concat $cells pr_bank_slow_min.lib]
   read_verilog pr_engine.v
   link_design pr_engine
   read_sdc pr_engine_func_slow.sdc
   read_spef pr_engine.spef

This is the session in which the hand-off check times the top. Note that the
project's sign-off run of the top reads the late view alone.

The partition's views have these properties:

* Every port is registered within 15 um of its pin, so no arc of a view passes
  through an SRAM.
* Setup and hold are tables over the transition at the pin (10 to 320 ps),
  timed with the derates and the extracted parasitics. Each input allows at
  most 80 ps of transition and each output at most 8 fF of load, which keeps
  the top close to the budgets' buffer next to every pin.
* The clock insertion delay is given as ``min_clock_tree_path`` and
  ``max_clock_tree_path`` on ``clk``.
* Flat timing with ``pr_bank.v`` and ``pr_bank.spef`` in place of the views
  is exact, and it is the check that the views stand for.

The top's own views
~~~~~~~~~~~~~~~~~~~

``pr_engine_CORNER.lib`` is OpenSTA's timing model of the routed top, timed on
the base partition's views with the top's functional SDC of that corner less
its port drivers, because a driver would be counted into every arc. Its setup
and hold values are folded over the input transition with the derates, as in
the partition's views, and its ``_min`` view has the earliest clock-to-output
arcs. The top has arcs to both clocks, and ``rst_n`` has setup and hold arcs
to each. We checked once, on run 28's top at SS, that the fold's values
without derates and at a sharp edge equal the model's own 480 scalar values
within 0.001 ps. The top's views set no transition or load limit at its pins.

The ECO partition
~~~~~~~~~~~~~~~~~

The ECO partition is the same cell ``pr_bank`` with the same outline, pins and
clock tree, so its files have the partition's names and replace them one for
one: its views in the top's timing, and its GDS as cell ``pr_bank`` in the
top's GDS. The target takes what the ECO build has written and makes the rest
(SPEF, GDS and views) with the partition's own scripts. The top's own files
are written with the base partition and are not rewritten for the ECO
partition. A chip run with the ECO revision times the top from its netlist,
SPEF and SDC on the views in ``pr_bank_eco``.

Where the ECO partition has no routed database, ``make handoff`` reports that
``pr_bank_eco`` is not handed off and goes on, and ``make handoff
HANDOFF_ECO=1``, as ``make signoff`` calls it, fails. In run 36 the ECO
partition's SPEF, GDS and views came from its own build, and its constraints
passed the check at every mode and corner.

Estimates and what was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The SRAMs have only a typical timing view, which is derated by 10%. Every
  figure on a path that starts or ends at an SRAM is an estimate at every
  corner. In run 28's partition these paths are not the worst: at SS their
  setup slack is +124.6 ps out of the SRAMs and +145.5 ps into them, and at FF
  their hold slack is +17.8 ps into them. The views' arcs do not rest on the
  SRAM views.
* The hand-off SDC was read in OpenSTA only.
* The GDS files are copies of the levels' own. No GDS or LEF was checked
  again for DRC or LVS here.
* The top's views were not compared with flat timing of the top, and they
  rest on the base partition's views.
