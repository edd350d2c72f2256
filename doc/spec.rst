Specification
=============

The pattern-recognition engine finds track candidates in the hit stream of the
track trigger. A hit names a layer (0 to 7) and a 16-bit superstrip. Eight
pattern banks hold 8,192 patterns each, and a pattern is one superstrip per
layer. Within an event a pattern counts the layers on which it was hit, and it
fires a road in the update in which that count first reaches the programmed
quorum. The engine accepts one hit per cycle at 1.125 GHz and checks each hit
against up to 512 candidate patterns (8 banks x 8 slots x 8 patterns in a
bitmap word).

The pattern format and the firing rule follow the earlier generation of
associative-memory chips, which stores eight 16-bit words per pattern and has
quorum logic at the output of each pattern block (see References). Instead of
a content-addressable array we keep the patterns in SRAM. An index per layer
maps a superstrip to the bitmap words that contain it, and the bitmaps collect
the layer hits of each pattern during an event.

The design has two levels, which are also its sign-off levels. The top
``pr_engine`` contains the shared logic and eight instances ``u_bank0`` to
``u_bank7`` of one hardened partition ``pr_bank``. We use these names
unchanged in the RTL, the flow, the sign-off configurations and the documents.
What can be seen at the ports and in the registers is fixed in Interface and
is not repeated here.

Targets
-------

These are the specification's limits. Timing targets hold at SS, 0.63 V and
100 C with 5% OCV on cells and nets, and hold is also checked at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - limit
   * - core clock ``clk``
     - 1.125 GHz (888.888 ps)
   * - AXI4-Lite clock ``axi_aclk``
     - 562.5 MHz, ``clk`` divided by two from the same source
   * - scan shift clock
     - 100 MHz on both clock ports
   * - clock uncertainty
     - 25 ps setup, 8 ps hold
   * - derate on SRAM timing (typical view only)
     - 10%
   * - hit input delay
     - 400 ps
   * - road output delay
     - 440 ps
   * - AXI4-Lite input and output delay
     - 800 ps against ``axi_aclk``
   * - rate
     - one hit per cycle, sustained
   * - latency, west pins to east pins, no contention
     - at most 13 cycles
   * - SLVT cells
     - at most 25% of the cells of each level
   * - static IR drop
     - at most 3% per rail, partition and top together
   * - partition outline
     - rectangle, aspect 1.0 to 1.3, starting utilization 53%, M1 to M6
   * - top outline
     - about 2:1 west to east, M1 to M7, channels at most 12 um, no logic
       in channels
   * - functional ECO
     - at most 150 cells added and 400 moved

The testbench reports the rate as ``FIGURE hits_per_cycle`` on the sustained
workload and the latency as ``FIGURE latency_cycles``, the largest
west-to-east latency seen in an uncontended run.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - port
     - SDC clock
     - period
     - drives
   * - ``clk``
     - ``clk``
     - 888.888 ps
     - all partition logic and the top datapath
   * - ``axi_aclk``
     - ``axi_aclk``
     - 1777.776 ps
     - the AXI4-Lite slave only

Both clocks enter as ports. The SDC declares each with its own
``create_clock`` on its port, both from time 0, and ``axi_aclk`` with twice
the period of ``clk``. It therefore assumes that every rising edge of
``axi_aclk`` coincides with a rising edge of ``clk`` at the ports, and it
times each path between the two domains as an ordinary synchronous path with
no margin beyond the clock uncertainty. The integration notes (section Clocks
and resets) give the offset between the two clocks that this timing allows
at the pins. Nothing in the design is asynchronous, and there are no
synchronizers.

Both resets are active low and synchronous, and each is registered twice by
its own clock where it enters, before it fans out. The AXI slave also reads
both reset pins, as Reset behaviour gives. No flop in the design uses an
asynchronous reset, because the ASAP7 scan flops have none. The partitions
receive the core reset as already registered by the top and register it once
more at their pin.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - mode
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - ``clk`` at 1.125 GHz, ``axi_aclk`` at 562.5 MHz
   * - ``shift``
     - 1
     - both clock ports at 100 MHz

The mode names are used in the SDC and in sign-off. Clock gates are ASAP7
``ICGx1_ASAP7_75t_R`` cells behind the ``pr_clock_gate`` wrapper, with their
``SE`` pin on ``scan_en``.

Data flow and pipeline
----------------------

A hit enters at the west edge and is filtered by the top. The top broadcasts
it along the spine to all eight banks. In each bank the hit is looked up in
the index of its layer, counted in the bitmaps, and any road that fires is
queued in its slot and merged with the other slots of the bank. The top merges
the banks and sends the road out at the east edge.

The table gives the register stages. Edge 1 is the edge n at which the hit is
sampled at the west pins, and edge k is edge n+k-1. The road is registered at
the east pins at edge 13, so a receiver samples ``road_valid`` at edge n+13,
which is the 13-cycle limit. The first RTL has at most these stages, and later
revisions keep its cycle timing at the top ports.

.. list-table::
   :header-rows: 1
   :widths: 7 8 17 68

   * - edge
     - level
     - stage
     - registered at this edge
   * - 1
     - top
     - west input
     - ``hit_*`` at the west pins
   * - 2
     - top
     - window filter
     - kept flag and offset. A hit is kept when ``0 <= superstrip -
       base[layer] < 256``, and the difference is the 8-bit offset.
   * - 3
     - top
     - spine broadcast
     - repeater register at the spine midpoint
   * - 4
     - bank
     - partition input
     - hit, layer, offset, end-of-event flag, event number and close field, next
       to the partition pins
   * - 5
     - bank
     - index read
     - the index SRAM of the hit's layer captures the offset as its address
   * - 6
     - bank
     - index gather
     - slot k takes field k (16 bits) of the word read
   * - 7
     - bank
     - bitmap read
     - bitmap SRAM k captures the word address of field k
   * - 8
     - bank
     - bitmap update
     - new bitmap word and fire mask
   * - 9
     - bank
     - slot queue
     - fire mask, word address and event number enter the slot queue
   * - 10
     - bank
     - bank merge
     - one road per cycle, round-robin over the slot queues, at the partition
       pins, sent while the bank holds a credit
   * - 11
     - top
     - top merge
     - one road per cycle, round-robin over the eight bank buffers at the
       spine centre (an empty buffer passes its road straight through)
   * - 12
     - top
     - spine transport
     - repeater register toward the east end
   * - 13
     - top
     - east output
     - ``road_*`` at the east pins

The slot queue may pass a road straight through when it is empty, which would
give 12 cycles. We take this only if placed timing allows it before the first
RTL traces are recorded, since the traces fix the latency afterwards.

Index and bitmap words
~~~~~~~~~~~~~~~~~~~~~~

An index word has eight 16-bit slot fields ``{parity, mask[7:0], word[6:0]}``
with even parity over the 16 bits. The word address in field k always selects
a word of bitmap SRAM k. A field with mask 0 is empty. A field with bad parity
is skipped for that hit and counted in the bank.

A bitmap word holds eight patterns of 8 bits, one bit per layer. The pattern
number within a bank is ``{slot[2:0], word[6:0], pattern[2:0]}``, and the bank
number above it gives the 16-bit pattern ID on the road lane.

A pattern fires when its layer count goes from below the quorum to at least
the quorum in one update. Setting a bit that is already set changes nothing,
and a pattern fires at most once per event. The quorum is a register of each
bank. Bits [3:0] hold it, with legal values 1 to 8, and bits [7:4] are spare
in the base design. Values 0 and 9 to 15 never fire. The road word and the
end-of-event word are laid out in Interface.

Each bank keeps the written quorum, which reads back at once, and a quorum in
use, which the slots compare against. The bank takes the quorum in use from
the written one only at an event boundary of its update stage, that is in a
cycle whose update-stage word carries the end-of-event marker, or while no
event is in progress there. Every hit of an event is therefore matched
against one quorum, the one written before the event's first kept hit reached
the bank's update stage. Without this rule a write in mid-event could fire a
pattern twice. With the quorum at 5, a pattern hit on layers 2 to 6 fires,
and after a write of 6 a layer-7 hit would take its count to 6 and fire it
again. A quorum lowered below a count already reached would keep that pattern
from firing in the event at all.

Quorum bit 4 in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This rule belongs to the ECO revision, not to the base revision, in which bit
4 is spare. In the ECO revision bit 4 is stored with bits [3:0] and taken into
use with them at event boundaries.

With bit 4 set and ``QUORUM[3:0]`` in 1 to 8, a pattern fires in the update in
which either of these holds, with its count and layer bits taken after the
update:

* its count equals ``QUORUM[3:0]``, and bit 0 or bit 1 of its layer bits is
  set
* its count is above ``QUORUM[3:0]``, the hit is on layer 0 or layer 1, and
  bits 0 and 1 of its layer bits are not both set

In both cases only a pattern whose bit the hit newly sets can fire, as in the
base revision, and a pattern fires at most once per event. ``QUORUM[3:0]`` 0
and 9 to 15 never fire, whether bit 4 is set or not. Without that limit a
``QUORUM`` of 0x10 would fire every pattern at its first layer-0 or layer-1
hit through the second case, where a quorum of 0 never fires in the base
revision.

Events and closing
------------------

The top numbers events modulo 256 and sends the full event number with each
broadcast word. ``hit_eoe`` marks the last hit of an event. When the window
filter drops that hit, its end-of-event flag still goes to the banks as a
marker with no lookup, so an event can end on a dropped hit or contain no kept
hit. The input stage follows event boundaries on the pins at all times, and a
change of ``CTRL.run`` takes effect only at a boundary. A stop in mid-event
would lose the end-of-event flag, leave the word-valid flops of that event
set, and let the first hits of a later event complete a stale pattern.

At an event boundary each slot clears its 128 word-valid flops when the
end-of-event marker passes its update stage. The first hit of the next event
can be one cycle behind and must see all words as empty. The bypass data and
the valid state are therefore matched on the event as well as on the address.
The two stages compared are at most two events apart, so the low bits of the
number are enough there.

Roads of all events go to the lane in the order they are granted, each with
its event number. The only ordering rule is that no road of event e follows
the end-of-event word of e.

Each slot queue holds four entries, and an entry is one fire mask with its
word address and event number. The bank merge sends the roads of the head
entry one per cycle. A fire that finds all four entries in use is dropped with
all its roads, which are counted.

Closing an event works as follows:

* D cycles after the end-of-event hit of e is sampled, ``pr_event_close`` sets
  close(e) as a field of the broadcast word. The close therefore follows all
  hits of e through the bank pipeline. A delay of 0 acts as 1, so the close is
  never in the word of its own end-of-event marker.
* As the end-of-event marker of e passes the slot queues, each bank reports
  the roads of e that found their slot queue full (end report). The top adds
  the eight reports into a 128-entry table.
* As the close passes each slot queue, the slot discards and counts any road
  of e still queued. A road that waits for a credit stays at the head of its
  slot queue, so the close finds it there. Each bank reports the discarded
  roads two cycles later (close report).
* With the close reports, ``pr_road_merge`` discards and counts any road of e
  still in its buffers and queues the end-of-event word of e with the table
  entry, the close reports and its own discards added up. End-of-event words
  take the lane ahead of roads, so one close per cycle never backs up.

There are no forced closes. The delay in use D is taken from ``CLOSE_DELAY`` by
an end-of-event hit that finds no event open, and stays while any event is
open, so every event is closed exactly D cycles after its end. A
``CLOSE_DELAY`` write therefore waits as long as events keep ending within D
cycles of each other, and Interface (section Closing events) gives how software
puts it into use. The open events are one bit each in a 96-bit shift register,
entered D places from its end and closed when they leave it. ``CLOSE_DELAY`` is
7 bits, 0 to 96, and resets to 64 as in the first RTL. Values below the
pipeline depth are legal and discard roads, which are counted.
``FORCED_CLOSES`` stays in the register map and reads 0.

The limit of 96 comes from the end-report table. Its entry for e is written
two cycles after the marker passes the slot queues and used with the close
reports D cycles later. Close reports come in event order, so the top reads
the entry of the next report ahead, in two registered steps (one entry of
each group of eight, then the group), and takes an entry written in the cycle
before its use from the last write. At one event per cycle, the next event
with the same index writes the entry 128 cycles after e's. A table of 64 entries would hold delays up to 62
only, short of the reset value, which keeps the first RTL's traces. An event
number is in use from the first hit to the end-of-event word, at most D + 21
events, below 256.

Units
-----

The RTL is hand-written SystemVerilog, one module per file. SRAMs and clock
gates sit behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - level
     - module
     - role
   * - top
     - ``pr_engine``
     - top level, instantiates ``u_bank0`` to ``u_bank7`` by hand
   * - top
     - ``pr_hit_filter``
     - west input registers, window registers and filter
   * - top
     - ``pr_spine_hit``
     - broadcast pipeline along the spine
   * - top
     - ``pr_road_merge``
     - bank road buffers and credits, bank round-robin, end-of-event words
   * - top
     - ``pr_event_close``
     - event numbers, close ring
   * - top
     - ``pr_axi_slave``
     - AXI4-Lite slave on ``axi_aclk``, one read and one write outstanding
   * - top
     - ``pr_cfg_master``
     - register file in the core domain and configuration bus to the banks
   * - bank
     - ``pr_bank``
     - partition top
   * - bank
     - ``pr_bank_index``
     - eight index SRAMs, gather and load staging
   * - bank
     - ``pr_bank_slot``
     - one slot with its bitmap SRAM, valid flops, bypass, update, firing and
       queue (eight instances)
   * - bank
     - ``pr_bank_merge``
     - slot round-robin and bank road output
   * - bank
     - ``pr_bank_cfg``
     - quorum, counters and configuration bus target
   * - both
     - ``pr_sram_index``, ``pr_sram_bitmap``, ``pr_clock_gate``
     - wrappers of ``fakeram_256x128``, ``fakeregfile_128x64`` and
       ``ICGx1_ASAP7_75t_R``

The sizing parameter ``SLOTS`` of ``pr_bank`` sets the number of slots, of
bitmap SRAMs and of patterns (1,024 per slot). It is planned at 8, and 6 to 8
are accepted. It is set once, after the first synthesis, to the value whose
partition cell count is nearest 21,000, and the top does not override it.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 22 18 14 16

   * - memory
     - macro
     - size (um)
     - per bank
     - total
   * - index, 256 x 128, single port
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - 8, one per layer
     - 64
   * - bitmap, 128 x 64, two port, bit mask
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 8, one per slot
     - 64

* Because both macros have only a typical timing view, sign-off derates them
  by 10%. We time them with a clock-to-output of 240 ps and a setup of 55 ps
  at all corners. Figures that rest on these views are estimates.
* All signal pins are on the left edge on M4, the supply pins are on M4, and
  the obstructions cover M1 to M4.
* The shipped simulation models have the wrong ports or OR their writes, so we
  write models of both macros from their LEF pins.
* The read and write clocks of the bitmap SRAM are both ``clk``. A read of a
  word that is written in the same cycle is not relied on, because the bypass
  of the slot covers all writes still in flight.
* AXI4-Lite loads the index SRAMs only while the engine is idle. Each 128-bit
  word is written as four 32-bit lanes into a staging register in the bank,
  with a written flag per lane, and lane 3 commits it. The responses are given
  in Interface.
* The bitmaps are not loaded. Word-valid flops make a word that has not been
  written in the current event read as empty.
* In shift mode the wrappers hold the chip enable and write enable of all
  SRAMs low to keep the index intact through a scan shift.

The three hazards
-----------------

Bitmap update loop
~~~~~~~~~~~~~~~~~~

Hit i+1 can hit the word that hit i updated one cycle before. The update in
each slot is therefore a one-cycle loop. It runs from the bitmap SRAM output
through the valid and bypass selection and the OR with the layer bits into the
update register. There are eight such loops per bank.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - part of the loop, slow corner
     - ps
   * - SRAM clock to output, derated
     - 240
   * - macro-pin wiring, 60 ps each way
     - 120
   * - valid and bypass selection, OR, count and fire logic
     - 200
   * - update register
     - 80
   * - setup uncertainty
     - 25
   * - total, of 889
     - 665

This leaves 224 ps of margin. The 60 ps of pin wiring assumes that slot k's
logic sits in the 15 um beside the pins of bitmap SRAM k (see Floorplan).

The bit mask of the bitmap SRAM lets the write carry only the new bits, which
keeps the read data out of the write path. That is correct only for a word
that is valid for the event of the hit. The first write of a word in an event
(valid flop clear and no bypass of the same event) writes all 64 bits, with the
new bits as data and zeros elsewhere, so that no bit of an earlier event or of
power-up survives. The mask is chosen from the same valid and bypass result
that selects the old word.

Top bank merge
~~~~~~~~~~~~~~

The top merge must turn a grant into the next request of the same requester in
one cycle. With registered partition ports a grant sent back to a bank would
take three edges to bring its next road (grant, partition input, bank merge),
and the wire round trip is about 920 um. We therefore give each bank a
four-entry road buffer at the arbiter in the spine centre, filled by the bank
under credits returned over the spine. With the buffers as the requesters, the
grant-to-request loop stays inside the arbiter. An empty buffer passes its
road straight to the arbiter, which keeps the latency table. What remains is
the wire from the farthest partition pins (325 um) into the arbiter within one
cycle, budgeted under Timing budgets.

Index gather
~~~~~~~~~~~~

Eight index macros with 128 outputs each feed eight slots. Because slot k
needs only field k of the selected layer, the gather is done per slot, with
128 wires (16 from each macro) into an 8-to-1 AND-OR at the slot.

Floorplan
---------

Partition
~~~~~~~~~

The partition is sized from the estimated cell count and recomputed after the
first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - quantity
     - derivation
     - value
   * - index macros
     - 8 x (16.72 x 84.00) um2
     - 11,236 um2
   * - bitmap macros
     - 8 x (8.36 x 33.60) um2
     - 2,247 um2
   * - macro area
     - sum of the above
     - 13,483 um2
   * - standard-cell area
     - 21,000 cells at about 0.162 um2
     - 3,400 um2
   * - core at 53% utilization
     - (13,483 + 3,400) / 0.53
     - 31,900 um2
   * - outline
     - 190 x 168 um
     - 31,920 um2, aspect 1.13
   * - starting utilization
     - 16,883 / 31,920
     - 52.9%
   * - column pitch
     - 190 um / 8 columns
     - 23.75 um

All signal pins are on one long edge, the one that faces the spine. There are
150 of them (Interface, section Partition ports), which one pin layer holds
easily on a 190 um edge.

Column k (k = 0 to 7) holds index SRAM k (layer k) next to the pin edge and
bitmap SRAM k below it. Slot k's logic sits on the west side of bitmap SRAM k,
where its pins are. Macros are placed R0 or MY only, so that each pin edge
faces the channel that holds the logic it serves.

* Across a column, the index macro leaves a 7.03 um channel (23.75 - 16.72)
  for its pins, and the bitmap macro leaves 15.39 um (23.75 - 8.36) for slot
  logic.
* Down a column, a band of about 25 um along the pin edge holds the input
  registers, the load staging, the configuration target and the bank merge
  output registers. The index macro (84 um) and the bitmap macro (33.6 um)
  follow, which leaves 25.4 um of the 168 um for halos and the slot rows below
  the bitmaps. The bank merge sits at the centre of the slot row.
* Per column, the slot region beside and below the bitmap macro is
  15.39 x 33.6 + 23.75 x 25.4 = 1,120 um2, or about 9,000 um2 for the eight.
  Even with all 3,400 um2 of standard cells in them, their density would be
  38%, well under the 65% kept for the ECO.
* The gather crossing is largest between columns 3 and 4, where 4 x 4 x 2
  macro-slot pairs of 16 wires give 512 wires. On M6 over the index macros (M1
  to M4 are blocked there and M5 is vertical) they take 39% of the 1,312
  tracks of the 84 um band, before the power straps.

Partition routing is M1 to M6. The grid has M1 and M2 rails and M5 and M6
straps, with the block supply pins on M6. The M4 rails of each SRAM join the
M5 straps through a macro grid.

Top
~~~

Two rows of four partitions lie along a west-east spine. The south row
``u_bank0`` to ``u_bank3`` is placed R0 and the north row ``u_bank4`` to
``u_bank7`` MX, so all partition pin edges face the spine. Channels between
partitions are 10 um wide. Five of the six carry no cells; the north half of
the centre channel has rows (below), so the top misses the target of no logic
in channels.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - quantity
     - derivation
     - value
   * - west to east
     - 4 x 190 + 3 x 10 channels + 2 x 20 end zones
     - 830 um
   * - north to south
     - 2 x 168 + 50 spine + 2 x 5 edge margin
     - 396 um
   * - aspect
     - 830 / 396
     - 2.1
   * - farthest partition pins to the arbiter
     - (415 - 115) along the spine + 25 into it
     - 325 um
   * - north-edge ports to the spine
     - 5 edge margin + 168 partition
     - 173 um
   * - clock pin to the farthest north-row tap
     - 173 down the channel + 300 along the spine
     - 473 um

The spine is 50 um wide and holds the broadcast and merge pipelines, the close
logic and the configuration master. The west end zone (20 um) holds the hit
input registers and the filter, and the east end zone the road output
registers. The width follows from wiring rather than from cell area:

* The 15,000 cells of the top take about 2,400 um2, a small part of the 39,500
  um2 of spine between the end zones (790 x 50 um).
* At the spine centre about 400 signals run west to east (road, drop and
  configuration returns and scan of four banks, the broadcast word, the
  configuration bus and the road lane). A 50 um spine has 1,041 M4 and 781 M6
  tracks, of which these take 22%. That leaves room for the power straps, the
  clock trunk and the local routing around the merge logic.
* The spine also sets the die near 2:1 (2.1 at 50 um).

The 10 um channels stay 2 um under the 12 um limit. The centre channel of the
north row carries the 159 north-edge signals (AXI4-Lite, both clocks and
resets, and scan) to the spine. Its 10 um holds 277 M3, 208 M5 and 156 M7
tracks, of which these signals take 25%.

Pins are placed as follows:

* ``hit_*`` on the west edge at the spine, ``road_*`` on the east edge at the
  spine.
* ``s_axi_*``, ``axi_aclk``, ``axi_aresetn``, ``scan_*``, ``clk`` and
  ``rst_n`` on the north edge above the centre channel.

The north-edge data and reset ports are registered at the spine, 173 um from
their pins. The north half of the centre channel has rows, 1 um clear of its
two partitions, from 15 um above the spine to the north edge. The ports'
buffers stand there next to the pins, timing repair puts repeaters along the
channel, and the rows take taps. This misses the Targets row "no logic in
channels": the final top of run 35 holds 1,515 cells in that channel (1,134
taps, 381 buffers and repeaters; ``scripts/channel_cells.tcl``). With
every channel blocked and the buffers in the north edge margin instead, the
same RTL lost about 80 ps on the paths between ``clk`` and ``axi_aclk`` after
routing, and its routed ECO could not be routed again (run 33). The AXI slave
sits on the north side of the spine centre.

Top routing is M1 to M7. Over the partitions only M7 (vertical) is free. M7
straps over the whole die join the M6 supply pins of the partitions, and the
supply pins of the top are on M7.

The clock enters on the north edge and runs down the centre channel to a trunk
along the spine, with one tap at the centre of each partition pin edge. Top
flops that exchange data with a partition are balanced against the internal
insertion delay of that partition.

Timing budgets
--------------

Ports
~~~~~

The hit and road ports are registered at their pins, and the north-edge ports
at the spine. The table gives what is left inside after the external delay and
the 25 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 32 14 18 36

   * - ports
     - clock
     - outside (ps)
     - inside (ps)
   * - ``hit_*`` in
     - ``clk``
     - 400
     - 464
   * - ``rst_n`` in
     - ``clk``
     - 400
     - 464, including the 173 um wire
   * - ``road_*`` out
     - ``clk``
     - 440
     - 424
   * - ``s_axi_*`` and ``axi_aresetn``, both ways
     - ``axi_aclk``
     - 800
     - 953, including the 173 um wire
   * - partition inputs
     - ``clk``
     - 500
     - 364
   * - partition outputs
     - ``clk``
     - 500
     - 364

The requirements give the resets no budget. They take the budget of the data
ports of their clock. Scan ports are timed in shift mode only, with 4 ns of
the 10 ns period outside the die in each direction. The slew of the long
north-edge nets is checked.

Partition ports are registered inside the partition within 15 um of the pin.
The partition side of a crossing therefore needs only a clock to output or a
setup and a short wire. The block budgets each carry the 25 ps uncertainty,
while the flat check of the crossings between partition and top counts it
once, which keeps 25 ps in hand. If the top needs more, the split can move
toward the top at the next hardening of the partition.

Loops and long wires
~~~~~~~~~~~~~~~~~~~~

The bitmap update loop uses 665 of 889 ps, as derived under The three hazards.

The tightest top path runs from the road output register of a bank through its
pins to the arbiter register at the spine centre (edge 10 to 11). The top has
500 ps of the cycle, which leaves 475 ps after uncertainty for up to 325 um of
wire, the buffer bypass, the round-robin select and the setup of the arbiter
register. An unregistered grant, by comparison, would need about 920 um of
wire in the 111 ps left after both partition budgets (889 - 2 x 389). The
broadcast from the midpoint repeater to the farthest partition inputs (edge 3
to 4) has the same 325 um in the same 475 ps, with no logic. From the filter
in the west end zone to the midpoint repeater (edge 2 to 3) about 400 um of
wire has a full cycle. From the arbiter to the east pins (edge 11 to 13) 415
um is split over two cycles by the repeater register.

Partition port margin
~~~~~~~~~~~~~~~~~~~~~

The top is frozen before the functional ECO of the partition, and it must
still pass sign-off on the views of the ECO partition. The ECO keeps the pins,
the port registers and the clock tree. It can move a port arc of the views
only through the cells and wires that it adds or touches, so the top keeps a
setup margin on every path into and out of a partition pin. The margin is the
largest change of one port arc that the ECO can make, at SS with the 5% late
derate:

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - source
     - bound
     - at SS (ps)
   * - new flop on an existing clock leaf
     - one SDFHx1 clock pin (0.46 fF) and about 2 um of leaf wire (0.4 fF)
       on a BUFx8 leaf driver, which gains 0.82 ps per fF
     - 0.8
   * - incremental routing in the pin band
     - a port net detoured by up to 10 um of M2 (1.85 fF and 0.46 kOhm)
       behind a BUFx4 driver, which gains 1.43 ps per fF, and the detour's
       own RC delay
     - 3.7
   * - placement
     - no port register moves, and the new flop takes free sites
     - 0
   * - views
     - the top on the partition views of the first sign-off and flat timing
       of both levels agreed to 1.1 ps in setup
     - 1.1
   * - total
     -
     - 5.6

We round the total up to 10 ps, which also covers a second detour of the
same length on one path. The top's flow adds it to the setup uncertainty of
the partitions' clk pins and of the top's registers and clock gates that
capture a partition output, in the stages after the clock tree
(``constraints/pr_engine_flow.sdc``). Those registers' other paths get the
margin too. Sign-off's constraints keep the 25 ps of the budgets above, so a
top that its flow has closed should show about +10 ps on these paths at
sign-off.

Hold gets no margin of its own. The first two bounds can also make an arc
faster, by 4.5 ps together, and the top's routed ECO repairs hold to 5 ps on
every path.

Power grid and IR drop
----------------------

Because the drops of the partition and the top add, the 3% per rail is shared
as 1% inside the partition and 2% in the top. At the typical supply of 0.70 V,
at which power is computed, this is 7 mV and 14 mV. For IR we assume 3 mW per
index SRAM and 2 mW per bitmap SRAM. That gives 40 mW of SRAM power per
partition (57 mA) and 320 mW for the die (457 mA), to which the standard-cell
power from the sustained workload is added.

Threshold voltages
------------------

SLVT cells are limited to 25% of the cells at each level. We expect to need
them mainly in the bitmap update loop, the top merge path and the long spine
wires.

Scan
----

All flops are scan flops. ASAP7 ``SDFH*`` cells have a QN output only, so the
chains invert. Chains do not mix ``clk`` and ``axi_aclk`` flops. The top has
17 chains and each partition 4, joined as Interface (section Scan) gives. In
shift mode both clocks run at 100 MHz and the SRAM wrappers hold all chip
enables and write enables low.

Reset behaviour
---------------

A reset of one domain alone is specified in Interface (section Clocks and
resets), with the offsets at which the logic enters and leaves reset. In the
design this means:

* The core domain stretches its internal reset to at least two ``clk`` cycles,
  so that the ``axi_aclk`` side always sees it.
* The AXI slave takes the core reset from the ``rst_n`` pin, from its first
  register and from the stretched reset, so it acts at the first ``axi_aclk``
  edge at or after the ``clk`` edge that first samples the pin low. During a
  core reset it keeps its ready signals low and completes every transfer that
  it holds with SLVERR, whether or not the transfer has been forwarded to the
  core. No port accepts a transfer while the logic behind it is in reset.
* A core reset empties all events, pipelines, queues and buffers and clears
  the word-valid flops. The index SRAMs keep their contents, and the bitmap
  SRAMs need no reset.
* The AXI slave resets its transfer state and its responses at every
  ``axi_aclk`` edge that samples ``axi_aresetn`` low and at the two edges
  after the last of them. Its ready signals are computed one edge ahead from
  the pin and its first register, so they are low after the first edge that
  samples the pin low. A transfer accepted at that edge is dropped with the
  rest of the state.
* During an AXI reset the engine keeps running with its programmed registers.
  A transfer already forwarded to the core completes there and its answer is
  dropped. The slave forwards nothing new while the core still works on it.

ECO readiness
-------------

The functional ECO of the requirements is read literally. With bit 4 of the
quorum register of a bank set, the condition of a pattern is a count of at
least the quorum with layer 0 or layer 1 hit, and the pattern fires in the
update in which that condition first becomes true. A pattern that reached the
quorum without layer 0 or 1 therefore fires later, when one of them is hit.
The exact rule, with the quorum values that never fire, is given under Quorum
bit 4 in the ECO revision.
The base design reads bit 4 as 0 and does not store it. We deliver both
revisions, and the base revision ships without the change.

The change rewrites the firing logic of each slot between the bitmap macros.
The plan estimated three gates per pattern. The trial synthesis showed that
the rule needs a compare of the count with the quorum for every pattern beside
the existing equality, and the routed netlist of the first sign-off kept the
fire nets but only some of the compare bits that such a compare starts from.
The base is therefore prepared as follows:

* Each pattern's compare bits (count bit xnor quorum bit) and its fire net are
  kept through synthesis as named nets.
* The patch is a gate form of 10 gates a pattern (three NOR2, three AO21, one
  each of NAND3, AND2, OR2 and AND3) and about 10 gates a slot for the shared
  terms and polarities, checked against the patched RTL in every register
  state by ``eco/patch_form.py``.
* Each slot region holds 158 spare gates, about a third more of each kind
  than the form uses plus a few NAND2, AOI21, OAI21 and XNOR2 for a second
  change (``flow/scripts/spares.tcl``). They are placed after the clock tree,
  with inputs tied.
* The local density stays under 65%.

ECO margin
~~~~~~~~~~

The patch lengthens every path through a fire net, into the queue's mask,
``live`` and ``tail`` registers and the full count. On the trial netlist of
the ECO-ready base, at SS with ideal clocks and no wires, the paths through the
fire nets lost 148 ps (mask), 177 ps (``tail``), 183 ps (``live``) and 189 ps
(full count) when the patch's gates were put in. Most of it is the two gates
that the existing fire term passes (AND2 and AO21) and the weaker drive of a
spare AO21x1 on the fire net's eight loads. The wires to the spare rows come
on top and are judged at the ECO's own sign-off.

The base keeps 190 ps of setup margin on these paths. The flow times every
path through a fire net against the clock period less 190 ps, so placement
and repair treat them as critical, while sign-off times the base at the full
period. The queue's clock gates take a write enable that does not depend on
the fire nets: the tail entry is written whenever a hit may fire and becomes
live only on a fire, so the clock-gate setup (about 60 ps) stays out of the
margin.

The new spare-bit flop joins an existing clock leaf and scan chain near the
quorum register. The floorplan, macros, pins, clock tree and top are frozen
for the ECO.

Closure by revision
-------------------

Both loops, the bitmap update and the top merge, are closed by cycle-exact RTL
restructuring and by placement. The first RTL's traces at the top ports, on
the sustained workload and on an event-boundary run, are committed as expected
outputs together with their generator. Each later revision must match them
cycle for cycle, and its run record gives the slack of both loops.

Measured at the first synthesis
-------------------------------

The first synthesis of the complete RTL (runs/, first synthesis of pr_bank)
gave the figures below. They replace the estimates above where they differ.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - estimate
     - measured
   * - partition cells, ``SLOTS`` = 8
     - 21,000
     - 23,845 (22,025 without buffers and ties)
   * - partition cells, ``SLOTS`` = 7
     -
     - 21,451 (19,680 without buffers and ties)
   * - partition standard-cell area
     - about 3,400 um2
     - about 2,806 um2 (average 0.118 um2 a cell)
   * - partition flops and clock gates
     -
     - 3,648 and 19
   * - top cells of its own (placed, logic only)
     - 15,000
     - 10,897
   * - partition scan chains
     -
     - 4 chains of 912 flops

We keep ``SLOTS`` = 8. It is nearer 21,000 when buffers and ties are left
aside, as the sign-off size check counts, and it is the only value that keeps
8,192 patterns per bank, 512 candidate patterns per hit and 128 SRAMs. The
partition outline did not need to change, because the smaller cell area makes
up for the larger count (53% at the floorplan on 192 x 168 um).

The trial synthesis of the quorum bit 4 change shows that the literal rule
needs about 10 to 12 gates per pattern, not three. The spare gates in each slot
region are sized from that (runs/, trial synthesis of the quorum bit 4 change).

References
----------

* The paper on the AM08 associative-memory ASIC of the ATLAS Hardware Track
  Trigger. We use its abstract (patterns of eight 16-bit words), section II-A,
  Outline of building blocks (quorum logic at the output of each block of
  pattern cells), and section IV-A, Industrial Testing (a test bench with the
  quorum threshold at 6).
