Interface
=========

This note gives what can be seen at the ports and in the registers of
``pr_engine`` and of its partition ``pr_bank``. The bench checks against it.
Times are in cycles of ``clk`` (888.888 ps) unless another clock is named.
An edge is a rising edge of ``clk``. A signal "sampled at edge n" is the
value the design sees at that edge.

Clocks and resets
-----------------

``axi_aclk`` is ``clk`` divided by two from the same source, with its rising
edges on every other rising edge of ``clk``. Both resets are active low and
synchronous to their own clock.

* ``rst_n`` is registered twice by ``clk``. If ``rst_n`` is first sampled low
  at edge n, the core logic is in reset at edges n+2 onwards. If it is first
  sampled high again at edge m, at least two edges later, the core logic
  works normally from edge m+2. A low pulse of a single cycle (sampled low at
  edge n only) acts as one sampled low at edges n and n+1, so the core is in
  reset at edges n+2 and n+3 and works normally from edge n+4.
  ``CTRL.run`` is 0 after a reset, so hits are ignored until it is set again.
* The AXI slave sees the core in reset at every ``axi_aclk`` edge from edge n
  to edge m+1 (n+3 for a single-cycle pulse), and ready is low after each of
  these edges. An AXI transfer whose valid is first sampled at the first
  ``axi_aclk`` edge at or after edge m+2 is accepted at the next ``axi_aclk``
  edge and completes normally, and so is one whose valid has been held since
  an earlier edge. This assumes that no transfer of the same kind is still
  waiting for its response to be taken.
* ``axi_aresetn`` is registered twice by ``axi_aclk``, and the slave also
  reads the pin itself. Counting ``axi_aclk`` edges, let ``axi_aresetn`` be
  first sampled low at edge a and first sampled high again at edge b. The
  slave is in reset at edges a to b+1. After edge a the ready signals,
  ``bvalid`` and ``rvalid`` are low, whatever the length of the pulse. A
  transfer whose valid is sampled at edge b+1, or held from an earlier edge,
  is accepted at edge b+2 and completes normally. A low pulse of a single cycle (sampled low at edge a
  only) acts in the same way, with b = a+1.

Reset of one domain alone:

* Core reset (``rst_n`` low, ``axi_aresetn`` high). Hits are ignored, no
  road word is sent, every register of the core returns to its reset value
  and every event, pipeline, queue and buffer is emptied. The index SRAMs keep
  their contents. Every AXI transfer that is accepted and not yet answered
  (``bvalid`` or ``rvalid`` not yet raised) at the first ``axi_aclk`` edge at
  or after edge n, the edge that first samples ``rst_n`` low, completes with
  SLVERR and read data 0. This includes a transfer accepted at that edge. A
  write among them may or may not have taken effect.
* AXI reset (``axi_aresetn`` low, ``rst_n`` high). The AXI port accepts no
  transfer at an edge after a and before b+2, and the engine keeps running
  with its programmed registers. A transfer whose response has not been taken
  at or before edge a gets no response, and this includes a transfer accepted
  at edge a. A write accepted at edge a or at the ``axi_aclk`` edge before it
  has no effect. An earlier write may or may not have taken effect, and the
  ports cannot tell which.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk``
   * - ``axi_aclk``
     - in
     - 1
     - AXI4-Lite clock, ``clk`` / 2
   * - ``axi_aresetn``
     - in
     - 1
     - AXI reset, active low, synchronous to ``axi_aclk``
   * - ``hit_valid``
     - in
     - 1
     - a hit is present this cycle (no ready; one hit per cycle at most)
   * - ``hit_superstrip``
     - in
     - 16
     - superstrip of the hit
   * - ``hit_layer``
     - in
     - 3
     - layer of the hit, 0 to 7
   * - ``hit_eoe``
     - in
     - 1
     - this hit is the last of its event (read only with ``hit_valid``)
   * - ``road_valid``
     - out
     - 1
     - ``road_data`` holds a word this cycle (no ready)
   * - ``road_data``
     - out
     - 32
     - road word or end-of-event word
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 19
     - AXI4-Lite write address (byte address)
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 19
     - AXI4-Lite read address (byte address)
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - scan chains; chains 0 to 15 are ``clk`` chains, chain 16 is the
       ``axi_aclk`` chain

The AXI signals are sampled and driven on ``axi_aclk``. Every other port
except ``scan_*`` is sampled or driven on ``clk``. AXI4-Lite has no
``awprot`` or ``arprot`` here.

Hits
----

A hit is sampled at the west pins when ``hit_valid`` is 1 and the engine runs
(``CTRL.run`` = 1 and the core is out of reset). Hits sampled otherwise are
ignored, their ``hit_eoe`` too.

The window filter keeps a hit when ``0 <= hit_superstrip - WINDOW_BASE[layer]
< 256``, computed modulo 2^16, and uses the difference as the 8-bit offset.
A dropped hit looks up nothing. If it carries ``hit_eoe`` it still ends its
event.

Events are numbered from 0 after a core reset, modulo 256. Every accepted hit
belongs to the current event, and a hit with ``hit_eoe`` = 1 ends it. The next
accepted hit belongs to the next event. An event with no hits can not exist.
The full 8-bit number travels with every hit, close, road and bank report. A
number is in use from its event's first hit until its end-of-event word has
left the lane, which is at most D + 21 events at one event per cycle, with D
the close delay in use (see Closing events). Two events in flight therefore
never share a number.

The input stage follows event boundaries on the pins whether the engine runs or
not. The pins are at a boundary after a core reset and after every valid hit
with ``hit_eoe`` = 1. A change of ``CTRL.run`` takes effect at the next
boundary, so the engine always takes whole events:

* When ``run`` is set, the first hit accepted is the first hit after a
  boundary. If the pins are at a boundary, that is the next hit.
* When ``run`` is cleared, hits are still accepted up to and including the next
  end-of-event hit. If the pins are at a boundary, the engine stops at once.

Pattern matching
----------------

Each bank holds 8,192 patterns, numbered ``{slot[2:0], word[6:0],
pattern[2:0]}``. A pattern has one bit per layer. A kept hit on layer L at
offset o reads word o of the bank's index for layer L. Its eight 16-bit fields
are ``{parity, mask[7:0], word[6:0]}``, field k in bits ``16k+15:16k``. For
field k the hit sets bit L of pattern ``{k, word, p}`` for every p with
``mask[p]`` = 1. A field whose 16 bits have odd parity is skipped and counted
in ``PARITY_ERRORS``. A field with mask 0 and even parity does nothing.

A pattern's count is the number of its bits set in the current event. All
bits are clear at the start of each event. A pattern fires a road in the
update in which its count goes from below the bank's quorum in use to at
least that quorum. A pattern fires at most once per event. Quorums 0 and 9 to
15 never fire. Hits that set only bits that are already set change nothing.

Bank b takes its quorum in use from ``QUORUM[b]`` only between events, so all
hits of an event in that bank are matched against one quorum:

* The first kept hit of an event, sampled at the west pins at edge n, reaches
  the bank's update stage at edge n+7. The event uses the value that the bank
  holds for ``QUORUM[b]`` at that edge, up to and including its end-of-event
  hit or marker.
* While no event is in progress at the update stage, the quorum in use
  follows ``QUORUM[b]``.

A write reaches the bank before its response is sent. A ``QUORUM`` write that
has been answered before the first hit of an event is sampled therefore
applies to that event. A write whose address is accepted at edge n+7 or later
applies only to later events, so a write in mid-event never changes which
patterns of that event fire, and none fires twice. Between these two points
either event can be the first to use it. ``QUORUM[b]`` reads back the value
written at once, and no register shows the quorum in use.

Quorum bit 4 in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This rule belongs to the ECO revision of the partition. In this revision bit
4 of ``QUORUM[b]`` is spare and reads 0. In the ECO revision it is stored, read
back, and taken into use between events together with bits [3:0].

With bit 4 set and ``QUORUM[3:0]`` in 1 to 8, a pattern fires in the update in
which either of these holds, with its count and layer bits taken after the
update:

* its count equals ``QUORUM[3:0]``, and bit 0 or bit 1 of its layer bits is
  set
* its count is above ``QUORUM[3:0]``, the hit is on layer 0 or layer 1, and
  bits 0 and 1 of its layer bits are not both set

In both cases the hit must newly set a bit of the pattern, as in this
revision, and the pattern fires at most once per event. A pattern that reached
the quorum without layer 0 or 1 thus fires when the first of them arrives.
``QUORUM[3:0]`` 0 and 9 to 15 never fire, whether bit 4 is set or not.

Road lane
---------

Each word is valid for one cycle. Bits 29:24 are 0.

.. list-table::
   :header-rows: 1

   * - word
     - 31:30
     - 23:16
     - 15:0
   * - road
     - ``01``
     - event number
     - pattern ID ``{bank[2:0], slot[2:0], word[6:0], pattern[2:0]}``
   * - end of event
     - ``10``
     - event number
     - dropped roads of the event, saturating at 65535

Rules for the lane:

* Roads of every event are sent as they are granted, interleaved between
  events, and the top grants the banks round-robin. A road of event e never
  follows e's end-of-event word.
* Every event gets exactly one end-of-event word, in event order. For each
  event, the roads sent plus the dropped count equal the roads fired.
* A road is dropped when its slot queue is full at fire time, or when it has
  not reached the lane when its event is closed. Each slot queue holds four
  entries, and an entry holds the roads that one hit fired in one bitmap word.
  A hit whose entry finds the queue full drops all of that entry's roads.
* Without contention, a road leaves 13 cycles after its hit: a hit sampled at
  edge n gives ``road_valid`` = 1 sampled at edge n+13.
* A burst in one bank leaves at one road per cycle once it has started.

Closing events
--------------

An event is open from the edge that samples its end-of-event hit until it is
closed. The close of event e is issued D cycles after the edge that sampled
e's end-of-event hit, where D is the delay in use. It travels behind every hit
of e through the bank pipelines, so a D below the pipeline depth discards
roads, which are counted. A ``CLOSE_DELAY`` of 0 acts as 1, so the close of e
is always in a broadcast word after that of e's end-of-event marker and can
never pass a hit of its own event. The shortest delay in effect is 1 cycle.

The delay in use is taken from ``CLOSE_DELAY`` by an end-of-event hit that
finds no event open. An end-of-event hit that finds events open gets the delay
that they have. Every open event therefore has the same delay, and closes come
exactly D cycles after their own end-of-event hits, in event order, at most one
per cycle. Events are never closed early, however many are open. At one event
per cycle at most 97 events are open.

The end-of-event word of e reaches the east pins 20 cycles after the close is
issued when the lane is free, that is at edge n + D + 20 for an end-of-event
hit sampled at edge n. A delay taken from a ``CLOSE_DELAY`` of 0 is 1, so the
word then comes at edge n + 21. End-of-event words take the lane ahead of
roads.

A ``CLOSE_DELAY`` write can wait without limit. An end-of-event hit takes up
the register only when it is sampled D + 1 or more cycles after the previous
end-of-event hit, and one that comes D cycles or less after it keeps the delay
in use. While events keep ending that close together, the written value is
not used. ``CLOSE_DELAY`` reads back the value written, and no register shows
the delay in use. To put a new delay into use, software clears ``CTRL.run``,
waits for ``STATUS.idle`` and sets ``CTRL.run`` again. Idle means that no event
is open, so the first end-of-event hit taken after the restart uses the new
value. Hits that arrive while the engine is stopped are ignored.

Registers
---------

Addresses are byte addresses of 32-bit registers. An address whose bits
[1:0] are not 00 is outside the map. Only full-word writes (``s_axi_wstrb`` =
1111) are accepted. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 12 46

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00000
     - ``CTRL``
     - RW
     - 0
     - [0] ``run``: hits are accepted, from an event boundary on
   * - 0x00004
     - ``STATUS``
     - RO
     - 1
     - [0] ``idle``: see below
   * - 0x00008
     - ``CLOSE_DELAY``
     - RW
     - 64
     - [6:0] cycles from an end-of-event hit to its close, 0 to 96. A
       written value above 96, bits [31:7] included, is stored as 96.
   * - 0x0000C
     - ``EVENT``
     - RO
     - 0
     - [7:0] number of the event now taking hits
   * - 0x00010
     - ``FORCED_CLOSES``
     - RO
     - 0
     - reads 0, since no close is forced; kept so that software written for
       the first register map reads what it read there
   * - 0x00040 + 4L
     - ``WINDOW_BASE[L]``
     - RW
     - 0
     - [15:0] first superstrip of layer L's window, L = 0 to 7
   * - 0x01000 + 0x100b
     - ``QUORUM[b]``
     - RW
     - 7
     - [3:0] quorum of bank b, taken into use between events (see Pattern
       matching); [7:4] spare, read 0
   * - 0x01004 + 0x100b
     - ``PARITY_ERRORS[b]``
     - RO
     - 0
     - [15:0] index fields of bank b skipped for bad parity, saturating
   * - 0x40000 + 0x8000b + 0x1000L + 0x10w + 4j
     - ``INDEX[b][L][w]`` lane j
     - RW, idle only
     - none
     - bits ``32j+31:32j`` of index word w (0 to 255) of layer L in bank b

``idle`` is 1 when ``CTRL.run`` is 0 and the engine takes no event (a cleared
``run`` has taken effect, or a set ``run`` was cleared before it took effect),
every ended event has sent its end-of-event word, and every pipeline, queue
and buffer is empty. ``CTRL.run`` reads back the value written, whether or not
it has taken effect.

The registers that the engine updates change at these edges:

* ``EVENT`` holds the next number from edge n+1 for an accepted end-of-event
  hit sampled at edge n.
* ``PARITY_ERRORS[b]`` counts the bad fields of a kept hit sampled at edge n
  from edge n+7.
* ``idle`` rises at the edge after the one that samples the last end-of-event
  word, when ``run`` is already 0 and in effect.

A read returns the value that the register holds after one of the ``clk``
edges between its address handshake and its response.

Index words are loaded as four lanes through a staging register in each bank.
A write to lane 0, 1 or 2 fills that lane and marks it written. A write to lane
3 writes the whole word ``{lane 3, lane 2, lane 1, lane 0}`` at the layer and
word that the lane-3 address gives, and clears the written marks. Reading a
lane reads the index SRAM, never the staging register.

Responses
---------

.. list-table::
   :header-rows: 1

   * - case
     - response
     - effect
   * - any address outside the map
     - DECERR (11)
     - nothing written, read data 0
   * - write with ``s_axi_wstrb`` other than 1111
     - SLVERR (10)
     - nothing written
   * - write to a read-only register
     - OKAY
     - ignored
   * - index read or write while not idle
     - SLVERR
     - nothing written, the staging register and its marks kept, read data 0
   * - index write to lane 3 when lanes 0 to 2 of that bank have not all been
       written since its last commit or core reset
     - SLVERR
     - nothing written, the marks kept
   * - transfer accepted and not yet answered at the first ``axi_aclk`` edge
       at or after edge n, the edge that first samples ``rst_n`` low
     - SLVERR
     - read data 0, and a write may or may not have taken effect

Where more than one row applies, the first of them gives the response, and
the last row overrides the others.

Requests that meet:

* A write address and its data are accepted together. ``s_axi_awready`` and
  ``s_axi_wready`` rise after the ``axi_aclk`` edge that samples both
  ``s_axi_awvalid`` and ``s_axi_wvalid`` at 1, and ``s_axi_arready`` after
  the edge that samples ``s_axi_arvalid`` at 1, when the slave is free (no
  transfer of that kind outstanding after that edge) and neither reset holds
  ready low after it, as Clocks and resets gives. One write and one read can
  be outstanding.
* When a write and a read are both waiting for the core in the same cycle, the
  write goes first, so a read of the same address returns the new value.
* A write to ``CTRL`` that sets ``run`` ends idle. An index access after it
  gets SLVERR. An index access before it is completed first.
* Hits and register writes reach the core in the order the core sees them. A
  ``WINDOW_BASE`` write takes effect for hits that reach the filter after it.
  Changing it mid-event is legal, and the bench does not rely on the exact
  cycle.
* A ``QUORUM`` write takes effect at the next event boundary of the bank's
  update stage (see Pattern matching). Written in mid-event, it applies from
  the next event, and every pattern still fires at most once in the current
  one. For a write close to a boundary the bench does not rely on which event
  uses it first.
* A ``CLOSE_DELAY`` write is taken up by the first end-of-event hit after it
  that finds no event open (see Closing events).

Partition ports
---------------

``pr_bank`` is hardened once and placed eight times. All its signal ports are
registered inside the partition next to the pin.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock and the core reset as already registered by the top
   * - ``hit_valid``
     - in
     - 1
     - a kept hit to look up
   * - ``hit_layer``, ``hit_offset``
     - in
     - 3, 8
     - layer and window offset of the hit
   * - ``hit_eoe``
     - in
     - 1
     - end of event; may come with ``hit_valid`` = 0 (dropped last hit)
   * - ``hit_event``
     - in
     - 8
     - event number of the hit or marker
   * - ``hit_close``, ``hit_close_event``
     - in
     - 1, 8
     - close of this event, processed after the hit of the same word
   * - ``road_valid``, ``road_event``, ``road_pattern``
     - out
     - 1, 8, 13
     - one road, sent only with a credit
   * - ``road_credit``
     - in
     - 1
     - one credit returned by the top; the bank holds four after reset
   * - ``end_valid``, ``end_event``, ``end_count``
     - out
     - 1, 8, 14
     - an event's roads that the bank dropped at a full slot queue, reported
       as its end-of-event marker passes the queues
   * - ``drop_valid``, ``drop_event``, ``drop_count``
     - out
     - 1, 8, 9
     - an event's roads that its close discarded from the slot queues, at most
       256
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 14, 32
     - one configuration request (a one-cycle strobe)
   * - ``cfg_ack``, ``cfg_error``, ``cfg_rdata``
     - out
     - 1, 1, 32
     - its completion (a one-cycle strobe)
   * - ``cfg_idle``
     - out
     - 1
     - no hit, road or close is inside the bank
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan shift enable and four chains

Configuration addresses inside a bank (``cfg_addr``, word addresses):
``cfg_addr[13]`` = 1 selects the index, with layer ``[12:10]``, word
``[9:2]`` and lane ``[1:0]``. With ``cfg_addr[13]`` = 0, address 0 is
``QUORUM`` and 1 is ``PARITY_ERRORS``. Other addresses complete with
``cfg_error``. The bank accepts one request at a time and acknowledges it in
at most eight cycles.

Rules between the top and a bank:

* The bank sends a road only while it holds a credit, and the top returns one
  credit each time a road of that bank leaves the top's buffer or passes it.
* The bank sends two reports for each event, in event order. The end report
  comes as the end-of-event marker passes the slot queues and counts the
  roads dropped at a full queue. The close report comes two cycles after the
  close has passed the slot queues, counts the roads that the close
  discarded, and comes at least one cycle after the bank's last road of that
  event. The end count saturates at 16383. A close can find at most 256 roads
  in the 32 entries of the slot queues.
* Every bank takes the same broadcast word and has the same pipeline, so all
  eight banks report in the same cycle. The top keeps the sum of the end
  reports of each event in a 128-entry table indexed by ``event[6:0]``. An
  entry is used D cycles after it was written, and the next event with the
  same index writes it no sooner than 128 cycles after.
* With the close reports of event e, any road of e still in the top's buffers
  is discarded and counted, and e's end-of-event word is queued with the table
  entry, the close reports and the discarded roads added up.

Scan
----

Every flop is a scan flop. Chain 16 holds the ``axi_aclk`` flops of the top.
Chains 0 to 15 hold the ``clk`` flops: chain j passes first through the top's
own flops near bank j / 2, then through partition chains 2(j mod 2) and
2(j mod 2) + 1 of that bank. In the RTL every ``scan_out`` is tied to 0 and the top
wires the partition chains in that order. In shift mode the SRAM wrappers
hold every chip enable and write enable low, so the index survives a shift.
