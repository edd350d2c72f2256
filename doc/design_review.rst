Design review
=============

The plan was reviewed once before design work, from the requirements and the
plan alone. The review worked concrete cases through it in normal operation,
at its limits, in error and reset cases, and against its budgets, and it
reports only faults shown by a failing case. The plan was then fixed, and the
fixes are now part of Specification.

Bench runs are named by the plusarg of the top testbench ``pr_engine_tb``
(for example ``test=latency``). Flow results are recorded in runs/, and a run
record that does not exist yet is marked "to be recorded".

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At ``CLOSE_DELAY`` = 64 a one-hit event that follows another waits for
       the close of the earlier event, and its road leaves about 66 cycles
       after its hit. A bank holding such a road also blocks roads of the
       earlier event until they are discarded, with the lane idle.
     - serious
     - Roads of all events go out as granted, each with its event number. The
       only rule is that no road of e follows the end-of-event word of e.
     - ``test=latency`` (back-to-back one-hit events at ``CLOSE_DELAY`` = 64)
       and the ordering assertion in all runs
   * - R2
     - A bit-mask write into a word that is not valid for the current event
       keeps bits of an earlier event or of power-up. At quorum 6 a pattern
       with a true count of 2 then fires.
     - serious
     - The first write of a word in an event writes all 64 bits, with the new
       bits as data and zeros elsewhere. Later writes use the bit mask.
     - ``test=boundary`` (a pattern filled in one event and partly hit in the
       next), and the bench on the netlists from random initial states
   * - R3
     - With a 2-bit tag, back-to-back short events at ``CLOSE_DELAY`` = 64 give
       event 4 the tag of event 0 while event 0 is still open. Its roads are
       discarded and counted with event 0.
     - serious
     - A 3-bit tag, for four open events plus the current one. Replaced by
       the 8-bit event number of S1.
     - ``test=short_events`` (five or more short events back to back with
       forced closes, checking event numbers and dropped counts)
   * - R4
     - At ``CLOSE_DELAY`` = 0 the close of a one-hit event overtakes its hit.
       The end-of-event word leaves with no drops, and the road either follows
       it or is lost without being counted. A forced close of a one-hit event
       does the same at the default delay.
     - serious
     - The close is a field of the broadcast word and follows all hits of its
       event through the banks. Banks report after it passes their slot
       queues, and the top waits for eight reports and for no road of the
       event in its buffers.
     - ``test=close`` (``CLOSE_DELAY`` of 0, 1, 8 and 12, and forced closes of
       one-hit events)
   * - R5
     - Through registered partition ports a grant takes three edges to bring
       the next road, so a burst in one bank drains at one road every three
       cycles. An unregistered grant would need about 920 um of wire in
       111 ps.
     - serious
     - A four-entry road buffer per bank at the arbiter in the spine centre,
       filled under credits. The buffers are the requesters, and an empty
       buffer passes its road straight through.
     - ``test=burst`` (one road per cycle from one bank), and the arbiter
       paths in runs/top_place.rst (run 12: merge loop +4.9 ps, bank roads
       -0.4 to +44.6 ps, placed with ideal clocks)
   * - R6
     - A read of a ``u_bank7`` register is forwarded to the core and ``rst_n``
       falls before the data returns. ``rvalid`` then stays low and no later
       read is accepted. A one-cycle ``rst_n`` pulse can also fall between two
       ``axi_aclk`` edges and go unseen.
     - serious
     - On core reset the AXI slave completes every transfer it holds,
       forwarded or not, with SLVERR and read data 0. The core stretches its
       reset to at least two ``clk`` cycles.
     - ``test=reset_core`` (reset during a bank read, access in the first
       cycle after it) and ``test=reset_axi``
   * - R7
     - Each reset is registered twice, so the logic enters and leaves reset
       two cycles after the pin. A bench that assumes no offset gets both
       edges wrong.
     - minor
     - Interface states the edges at which each reset acts. The AXI slave
       also reads the ``axi_aresetn`` pin, so its responses are low after the
       first edge that samples it low, whatever the length of the pulse.
     - ``test=reset_core``, ``test=reset_core_release``, ``test=reset_axi``
       and ``test=axi_reset_short``
   * - R8
     - A scan shift toggles the staging and commit flops and writes random
       words into the index SRAMs.
     - minor
     - The SRAM wrappers hold chip enable and write enable low while
       ``scan_en`` is high.
     - the scan shift simulation, followed by an index read-back
   * - R9
     - Lanes 0 and 1 of word B are written, lane 2 gets SLVERR because the
       engine turned busy, and lane 3 then commits lane 2 of word A. Each
       field keeps its own parity, and the mix goes undetected.
     - minor
     - A written flag per lane. Lane 3 returns SLVERR unless lanes 0 to 2
       were written since the last commit.
     - ``test=axi`` (a load interrupted by a busy period in mid-word)
   * - R10
     - With four events open, a short event is closed after four more events
       end, not after ``CLOSE_DELAY``.
     - minor
     - Specification states the close delay in effect.
     - ``test=short_events``, which checks the end-of-event timing
   * - R11
     - Read literally, the ECO needs about three gates per pattern, 192 per
       bank, against a limit of 150 added cells.
     - minor
     - The ECO rule is fixed in Specification. The trial synthesis found 10
       to 12 gates per pattern. The first sign-off netlist kept every fire
       net but only some of the compare bits, so the patch did not fit. The
       ECO-ready base keeps both as named nets and places 158 spare gates a
       slot by the kinds of the patch's gate form, which then uses 763 spare
       gates and 7 new cells. Open until the ECO is made.
     - runs/eco_trial_synth.rst, runs/eco_rectification.rst and
       runs/eco_patch_fit.rst
   * - R12
     - The centre channel carries no logic, so the AXI, scan and reset ports
       cannot be registered at their pins on the north edge. Their registers
       sit at the spine, about 173 um away.
     - minor
     - Stated in Specification. The AXI budget leaves 953 ps for that wire.
       The scan chains start at a top register at the spine. The ports'
       buffers and repeaters stand in rows in the north half of the centre
       channel, which misses the channel target (Specification, Floorplan,
       Top).
     - timing of those nets in runs/top_place.rst (run 12: worst north-edge
       path -18.5 ps, from ``rst_n`` into the AXI domain). Slew after
       routing is not checked yet.

Second review
-------------

A second reading of the requirements and the plan, with nothing run, gave six
more cases. Each became a directed bench run on the design as it stood. The
rows below keep the cases that held, with the run that covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - One-hit events back to back, with roads waiting in the top buffers. With
       a 3-bit tag, event 8 takes the tag of event 0 while roads and drop
       reports of event 0 are still in flight, so the top can number a road
       of one with the other and mix their drop counts. The count of live
       events left out events closed but not yet reported.
     - serious
     - The full 8-bit event number travels with hits, closes, roads and
       reports. A number is in use until its end-of-event word has left, at
       most D + 21 events, so numbers never meet. Replaces the tag of R3.
     - ``test=tag_reuse``
   * - S2
     - Quorum 1 and a one-hit event every cycle, each firing a road. Every
       close needs an end-of-event word on a lane that carries one word per
       cycle, so a backlog could grow without bound.
     - serious
     - Already handled: end-of-event words take the lane ahead of roads, and
       the top discards and counts an event's buffered roads when it sends
       the word. The lane keeps up with one close per cycle.
     - ``test=eoe_backlog``
   * - S3
     - ``CTRL.run`` cleared after layers 0 to 2 of a pattern were hit. The
       end-of-event flag of that event is lost, its word-valid flops stay set,
       and after an index load and a restart the first layer 3 hit of a new
       event fires a false road at quorum 4.
     - serious
     - The input stage follows event boundaries on the pins at all times, and
       a change of ``run`` takes effect only at a boundary. Idle requires the
       stop to have taken effect.
     - ``test=run_midevent``
   * - S4
     - At the default delay, events of fewer than 16 hits forced closes after
       about 32 cycles and discarded roads that the programmed delay would
       have let out. The requirement closes each event a programmed delay
       after its last hit.
     - serious
     - No forced closes. The close timers are a 96-bit shift register and the
       drop counts of open events a 128-entry table, which sets the legal
       ``CLOSE_DELAY`` to 0 to 96 (reset 64). ``FORCED_CLOSES`` reads 0.
     - ``test=long_delay``
   * - S5
     - A bank read forwarded to the core when ``axi_aresetn`` alone pulses
       low. The slave forgets it, but the core still answers, and a read of
       another register in the first cycle after the reset could take that
       answer.
     - serious
     - Already handled: the core finishes the access and drops the answer,
       and the slave forwards nothing while the core reports an access in
       progress.
     - ``test=axi_reset_forwarded``
   * - S6
     - ``CLOSE_DELAY`` of 0 or 1, counted from the west pins, would let close(e)
       enter the broadcast word before e's last hit and pass it in the slot
       queues.
     - serious
     - The delay counts from the filter stage, so close(e) could at worst
       share the word of e's end-of-event marker, and the first RTL then kept
       that word's fires out of the queues. A delay of 0 now acts as 1, so
       the close is always in a later word, which also took the same-word
       case out of the slot's drop counts.
     - ``test=close_zero``

The fixes of S1, S3, S4 and S6 change the architecture (the end-report table,
the close shift register, the boundary tracking of the input stage). They
have not yet had a review of their own from people outside the change.

Review of the event rules and the ECO plan
------------------------------------------

The event-rule rework and the ECO plan had a review by reading, with nothing
run. Each finding below got a bench run or a flow run.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The quorum bit 4 patch puts its gates into the paths from the fire
       nets to the road queue, which set the partition's slack, and nobody
       had timed it.
     - serious
     - The patch's gate form was timed on the trial netlist: 148 to 189 ps
       more at SS on the paths through the fire nets. The queue's clock
       gates no longer wait for the fire nets, and the flow times every path
       through a fire net against a period 190 ps shorter (Specification,
       ECO readiness).
     - runs/eco_patch_fit.rst
   * - T2
     - ``QUORUM`` written while an event is open could fire a pattern twice
       in that event (``QUORUM`` 5, layers 2 to 6 fire, a write of 6, then a
       layer-7 hit).
     - serious
     - Each bank takes the written quorum into use only at an event boundary
       of its update stage, so every hit of an event is matched against one
       quorum.
     - ``test=quorum_midevent``, in all eight banks at once, which fails on
       the earlier RTL and on a mutant of the boundary tracking in any bank
   * - T3
     - The planned spare mix was short of the patch's own count, and AOI21
       and OAI21 make no NOR2 without a tie-high.
     - minor
     - The spare mix of each slot is now derived from the patch's gate form
       by kind, with about a third more of each kind.
     - ``eco/patch_fit.py``, runs/eco_patch_fit.rst
   * - T4
     - Under the ECO, ``QUORUM`` = 0x10 would fire every pattern at its first
       layer-0 or layer-1 hit, where ``QUORUM`` 0 never fires.
     - minor
     - ``QUORUM[3:0]`` 0 and 9 to 15 never fire, with bit 4 or without
       (Specification, Quorum bit 4 in the ECO revision). The patch's gate
       form includes the term.
     - ``eco/patch_form.py``; the directed run comes with the ECO revision
   * - T5
     - The end-of-event time in Interface was one cycle short at
       ``CLOSE_DELAY`` 0, and a ``CLOSE_DELAY`` write could wait without
       bound while events kept arriving closer than the delay in use.
     - minor
     - The formula now uses the delay in effect (n + 21 at 0). Interface
       states the wait and how software ends it (clear ``CTRL.run``, wait for
       idle, set it again).
     - ``test=close``, ``test=long_delay`` (which now checks the software
       sequence) and ``test=close_zero``

Checked and found to hold
-------------------------

* partition area and utilization (52.9%), with the macro columns in
  190 x 168 um
* the top outline of 830 x 396 um (2.1 to 1) with 10 um channels
* the track demand of the index gather and of the spine
* the bitmap loop budget, 665 of 889 ps
* the 13-edge latency table
* the split of the IR drop into 1% for the partition and 2% for the top
* a window base near 65535, where the filter wraps modulo 2^16
  (``test=window``)
* quorum values 0 and 9 to 15, which never fire

Later changes
-------------

A later change to the architecture is reviewed in the same way before work on
it starts. Reviewers who had no part in the change get the requirements and
the specification with the change, work failing cases through it and
recompute the budgets it touches. Their findings are added to the table above
as new rows, with the fix or the reason for none and the test or run that
covers them.
