# Pattern-recognition engine

`pr_engine` is the pattern-recognition engine of a track-trigger chip. It takes
one detector hit per cycle at 1.125 GHz (a 16-bit superstrip on one of eight
layers), checks it against up to 512 candidate patterns, and sends a road for
every pattern whose count of hit layers first reaches the programmed quorum in
the event. Eight instances of one hardened partition `pr_bank` hold 8,192
patterns each in SRAM: one index SRAM per layer maps a superstrip to bitmap
words, and eight bitmap SRAMs collect the layer hits of each pattern. The top
filters hits by a window per layer, broadcasts them along a west-east spine,
merges the banks' roads onto one 32-bit lane and closes each event a programmed
delay after its last hit. An AXI4-Lite port loads the index while the engine is
idle. The design is built in ASAP7, 128 SRAMs in all.

| partition `pr_bank`, routed (run 28) | top `pr_engine`: partitions, channels and spine (run 35) |
|---|---|
| ![Routed pr_bank: index SRAMs in eight columns below the pin band, bitmap SRAMs along the south edge](doc/images/pr_bank_route.png) | ![pr_engine: eight partitions in two rows, the spine between them with its logic by module, the channels hatched](doc/images/pr_engine_floorplan.png) |

## Targets and results

The top's figures are from run 35 (`runs/top_port_slew_lines.rst`): the
current RTL with the round-robin merge and the AXI reset mend, as run 34
built it from an empty build folder (`runs/top_channel_rows.rst`), with rows
in the north half of the centre channel, and its delay-line and hold stages
run again. The
partition's figures are from run 30 (`runs/rebuild_30.rst`), rebuilt with the
same figures and `SIGNOFF PASS` in runs 33 and 34; the quorum bit 4
revision's are from its ECO on run 30's routed partition
(`runs/quorum_eco_first.rst`), signed off again on run 34's and with run 35's top. Timing is
sign-off's: routed and extracted, SS 0.63 V 100 C for setup, every corner for
hold, 5% OCV and 25/8 ps uncertainty. Run 36, `make signoff` from a clean
checkout (`runs/release_run.rst`), rebuilt all three with the same figures.

| target | specification | partition | quorum bit 4 revision | top |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks | `SIGNOFF PASS`, 29 checks | runs 35 and 36: `SIGNOFF PASS`, 29 checks, with both partitions |
| core clock, 888.888 ps | setup slack at least 0 | +20.4 ps | +20.6 ps | +5.0 ps (run 35) |
| hold | at least 0 at SS, TT and FF | +11.1 ps | +10.9 ps | +4.3 ps (run 35, FF) |
| port registers' clock | within 5% of the period (44.4 ps) of the clock's mean | 34.1 ps | 33.7 ps | 28.7 ps at SS (run 35; 0 of 64 clk and 0 of 116 axi_aclk port registers over) |
| clock slew | at most 60 ps at TT | 43.9 ps | 43.9 ps | 50.5 ps (run 35) |
| rate | one hit per cycle | 1.0 (bench) | 1.0 (bench) | run 35: 1.000 on the final netlists |
| latency, west to east | at most 13 cycles | 13 (bench) | 13 (bench) | run 35: 13 on the final netlists |
| static IR drop | 1% per rail in the partition, 2% at the top | 0.69% | 0.69% | 1.96% (run 35) |
| power | | 125.9 mW | 125.9 mW | 1,013 mW (whole design, run 35) |
| SLVT share | at most 25% of cells | 8.3% | 10.0% | top's own 4.1%, whole design 8.0% (run 35) |
| functional ECO | at most 150 cells added, 400 moved | | 84 added, 0 moved, 800 spare gates used, 528 swapped to SLVT in their footprint | |
| ECO margin on the fire paths | 190 ps (Specification, ECO margin) | +216.8 ps (run 28) | | |
| outline | partition 192 x 168 um (goal 32,256 um2), top 838 x 396 um (goal 331,848 um2) | 192 x 168 um, 57.9% routed | the same | 838 x 396 um, 10 um channels. **Missed: no logic in channels.** The north half of the centre channel has rows and holds 1,515 cells in the final top of run 35 (1,134 taps, 381 buffers and repeaters), with 37,801 filler cells (`scripts/channel_cells.tcl`); the other five channels hold none. Without those rows the clk/axi_aclk paths lost about 80 ps and the routed ECO did not route (run 33) |
| size | about 21,000 cells a partition and 15,000 at the top | 24,764 at synthesis | 25,733 at synthesis | 14,730 at synthesis |
| whole design as placed | about 183,000 cells and 128 SRAMs | 128 SRAMs; 377,109 cells with taps (eight routed partitions of run 34 and the final top of run 35): 226,255 logic, 11,136 spare gates and their ties, 7,410 clock tree, 12,227 repair buffers, 46,145 hold buffers, 73,936 taps (`scripts/cell_split.tcl`) | | |

The locked cell limits (42,000 for the partition, 30,000 for the top) are a
ceiling at twice each level's estimate, because synthesis settings alone move
a count by half; they do not misstate the requirements.

## Status

- **Closed.** Both revisions of the partition end in `SIGNOFF PASS`: the
  partition (run 30, rebuilt in runs 33 and 34 with the current bench) and
  the quorum bit 4 ECO on it (84 cells added, 0 moved).
- **Closed: the top of the current RTL (run 35).** The top merge grants
  round-robin and the AXI slave resets its responses from the `axi_aresetn`
  pin (commit 0257896), each caught by bench tests that fail on the unmended
  RTL (`merge_rotation`, `merge_late_lower`, `axi_reset_short`). Run 34 built
  it from an empty build folder; run 35 ran its delay-line and hold stages
  again (commit b549483), so that a port register over the clock slew limit
  gets a delay line instead of a slew repeater. `signoff run
  signoff/pr_engine.toml -D bank_views=build/pr_bank/views` and `signoff run
  signoff/pr_engine_eco.toml` both end in `SIGNOFF PASS` (29 checks, drc and
  lvs among them). The own checks on the final netlists pass with both
  partitions (flat timing +5.0 ps setup and +4.3 ps hold, scan shift, rate
  and latency; xprop, SLVT share and clock report with the base partition).
- **Missed target.** The north half of the centre channel keeps its rows and
  cells (targets table, outline). With every channel blocked (run 33,
  `runs/top_clear_channels.rst`) the routed top lost about 80 ps on the
  clk/axi_aclk crossings and its routed ECO could not be routed again.
- **How the top closes.** The routed ECO in two rounds (threshold-voltage
  swaps, port clock buffers, clock slew repeaters, hold buffers, the
  axi_aclk balance), then delay lines for late port registers (`eco_ports`)
  and clock slew repeaters and hold buffers on their own extraction
  (`eco_hold`). A port register over 62 ps of clock slew at SS gets a
  delay line, not a repeater, since a repeater moves its clock by about
  35 ps (run 34). Run 35's `eco_ports` drew two lines (16 buffers).
- **Signed off (run 36).** `make signoff`, run once from a clean checkout of
  commit f064a52 in an empty build folder, rebuilt every level to GDS and
  gave `SIGNOFF PASS` at the partition, the quorum bit 4 revision and both
  tops, with run 35's figures (`runs/release_run.rst`). Its 29 steps,
  the hand-off and every own check among them, passed in 6 hours 36 minutes. The
  design is signed off at that commit, with the missed channel target and
  the weaknesses listed here.

## Netlist freeze

The partition's netlist is frozen at commit ae7fb6e, the ECO-ready base that
run 28 built (`runs/eco_ready_base.rst`); every input of the partition's
stages is the same at the later commits. From here the base changes only for
a reason from a report, a review or a failing test, and the quorum bit 4
change is made as a scripted ECO on the routed partition. The top's flow has
changed since (its tree and global route, for the top's closure), which does
not reach the partition.

The RTL, frozen at commit 2be95b3 before, changed in three places, each with
its reason:

- Each pattern's compare bits and fire net are kept through synthesis, so that
  the patch finds them (`runs/eco_rectification.rst`). 64 of 64 fire nets and
  all compare bits are in the routed netlist.
- The road queue's clock gates take a write enable that does not wait for the
  fire nets, so that the base keeps 190 ps for the patch on the paths through
  them (review finding T1, Specification, ECO margin).
- Each bank takes `QUORUM` into use only at event boundaries, so a write
  during an event can no longer fire a pattern twice (review finding T2,
  `test=quorum_midevent`).

The first RTL's workload and event-boundary traces are reproduced exactly,
and bench, coverage and mutants pass at both levels:

| level | lines | branches | mutants, all | mutants, control |
|---|---|---|---|---|
| `pr_bank` | 100% | 97.3% | 27 of 30 | 20 of 20 |
| `pr_engine` | 100% | 98.3% | 28 of 30 | 20 of 20 |

The quorum bit 4 patch fits the routed partition of run 28: a gate form of 10
gates a pattern, equal to the patched RTL in every register state, uses 763 of
the 1,264 spare gates and 7 new cells, and the paths through the fire nets have
+216.8 ps at SS against the 190 ps it needs (`runs/eco_patch_fit.rst`).

## What is open

- A transfer whose handshake falls on the `axi_aclk` edge that first samples
  `axi_aresetn` low is taken and then dropped with no response, as Interface
  states. Ready is registered one edge ahead, so the slave cannot refuse it
  without a combinational path from the reset pin to ready. A master reset
  with the block forgets the transfer too.
- In `axi_reset_forwarded` two of the six cases of a dropped write write the
  value the register already holds, so those two cannot show the drop (the
  other four do).
- The delay lines' source rule still admits a line's branch net (one tap
  came out 28 ps later than timed and was moved by the second round), and
  the hold stage's log prints the margin, not the timed slack, for registers
  behind a new repeater (`runs/top_port_lines.rst`).
- Hold buffers at the top are fewer but not yet the exception: 3,684 in the
  tree stage of runs 28 (last attempt) to 30 against 5,223 in run 27's database. Most sit
  on scan hops between registers of different leaves in `u_road_merge`
  (`runs/top_clock_balance.rst`); stitching the chains in leaf order after the
  tree would remove them and has not been done.
- Incremental route: `flow/scripts/eco_route.tcl` routed a change of 21 spare
  gates and one new scan flop on run 27's partition clean, with no cell moved
  (`runs/incremental_route.rst`, `make eco-route-trial-pr_bank`), and again
  on run 28's partition (0 violations, 0 cells moved, 60 nets rerouted). The
  hold repair as such a change still leaves 3 M2 shorts and has no target.
- The partition's flow times the paths through the fire nets against the
  period less 190 ps (`flow/scripts/constraints.tcl`), so its own final
  reports show those paths with that margin taken off; sign-off does not.
- Sign-off's top-level run reads one partition library a corner, the latest;
  its hold on the partition outputs is therefore optimistic by up to 13 ps
  at FF, and flat timing (`scripts/signoff/flat_timing.sh`) is the check that
  covers them. On run 35 it passes (+4.3 ps of hold at FF, with either partition); on run 31 it failed at -2.3 ps.
- The partitions' scan inputs are held at 0 in the equivalence checks
  (`[[inserted]]`). This is a weakness: scan stitching feeds them from the
  top's flops, and only `scan_shift` shows that the chains are whole.
- OpenSTA's `write_timing_model` wrote no clock-to-output arc for an output
  that also has a path from an input, on a small test design. The partition
  has no such output, and `view_min.tcl` stops when a view has no
  clock-to-output arc.
- Surviving mutants that no test within the specification can catch. We
  judged each by reading its change against Interface, and none has been
  proved equivalent:
  - Two in a slot's write-mask decode (`pr_bank_slot.sv`, one more of the
    same kind at the top). They only add bits to a masked bitmap write, and
    those bits are written with the value the word already holds, because the
    update data is always the whole word of the current event.
    `test=write_mask` reads every layer's bit of every slot back from the
    SRAM and passes with them.
  - The reset of `index_eoe` in `pr_bank.sv`. A marker that it keeps cannot
    pass the next stage, which is in reset too, because the top always holds
    the partition in reset for at least two cycles. Only a one-cycle reset at
    the partition pin would show it, and the partition never gets one.
    `test=reset_stages` puts a core reset at every pipeline stage.
  - The `!road_valid` term of `merge_empty` (in an earlier draw, not in run
    33's). Without it, idle rises at the edge that samples the last
    end-of-event word instead of one cycle later. Interface now gives the
    later edge, so a bench check of that edge would catch it; we have not
    checked whether the bench makes one.
- `.ci/run`, with an empty HOME, passed (`make check` 7 of 7) on commit
  f064a52 in a fresh worktree with an empty build folder, in 26 minutes on
  seven cores beside run 36.
- In run 36 no shared lock lay beside the checkout, so the sign-off runs'
  `lock` check had nothing to compare (`N/A`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` signs a level off. It also needs OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform (synthesis), Yosys with
`read_slang`, Verilator, Icarus Verilog (the project's own sign-off checks),
OpenSTA, KLayout and GNU make.

## Building and testing

`build/` holds everything the flow makes and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make check` | the test command: sign-off of the sources at both levels (lock, design, bench, coverage, mutants), the first RTL's traces, the partition through global placement with the floorplan check, and the early sign-off checks of both levels |
| `make place-pr_bank` | the partition through placement |
| `make abstract-pr_bank` | the partition's LEF and Liberty views for the top |
| `make place-pr_engine` | the top through placement, on the partition's views |
| `tests/cases/record_traces.sh --compare` | the top-port traces against the first RTL's |
| `make gds-pr_bank views-pr_bank` | the partition to GDS and its routed LEF and Liberty views, one corner a session, with setup and hold timed over the input transition with the derates (`flow/scripts/view_fold.tcl`), and beside each a view with the earliest clock-to-output arcs, `pr_bank_CORNER_min.lib`, for hold (`flow/scripts/view_min.tcl`) |
| `make -f flow/pr_engine/stages.mk final-report-pr_engine BANK_VIEWS=build/pr_bank BANK_LATE_VIEWS=build/pr_bank/views` | the top from its placement on the partition's placed views, through the tree and routing on the routed views, the routed ECO in two rounds (threshold-voltage swaps, port clock buffers, a clock slew repeater and hold buffers, routed incrementally), delay lines for late port registers in two rounds (`eco_ports`), clock slew repeaters and hold buffers on their extraction (`eco_hold`), GDS and its final reports; run it after the partition's views, never beside another make on the partition. The detailed route takes 1.5 to 1.75 hours at 10 threads (run 30: 1 hour 44 minutes, 29.2 GB at its peak), the routed ECO about an hour (run 31: 56 minutes), `eco_ports` about 40 minutes and `eco_hold` about 20 (run 32). `ENGINE_ECO_HOLD_BUFFERS=0` leaves out the ECO's hold buffers |
| `make eco-route-trial-pr_bank` | a small change (21 spare gates rewired, one scan flop added) applied to the routed partition and routed incrementally with every other cell locked (`flow/scripts/eco_route.tcl`); about 25 minutes at 4 threads |
| `make -f Makefile -f eco/eco.mk THREADS=4 ECO_CPUS=11-14 eco-sources synth-pr_bank_eco eco-pr_bank eco-gds-pr_engine` | the quorum bit 4 revision: the patched RTL and bench, its synthesis, the change on the routed partition with its incremental route, extraction, reports, GDS and views, and the top's GDS with the revised partition (about 45 minutes at 4 threads) |
| `make handoff` | GDS, LEF, Liberty by corner with its earliest-arc view, netlist, SPEF and SDC by mode and corner of the base partition, the ECO partition and the top in `build/handoff`, each SDC read back alone against the project's constraints (Integration notes, Hand-off views). The ECO partition is skipped with a message until it is routed, and `HANDOFF_ECO=1` makes that an error. 21 minutes at 3 threads in run 36. A tool that times the top on the partition's views reads `pr_bank_CORNER.lib` as the late (maximum) library and `pr_bank_CORNER_min.lib` as the early (minimum) one: the first has the latest path to each output, so hold on it alone is optimistic by up to 13.0 ps at FF and 24.0 ps at SS |
| `make signoff` | every level from a clean checkout to GDS at the signed-off build's thread counts: the partition (8 threads), the top's placement beside it (7), then the top (10, cores 0 to 9) with the quorum bit 4 revision (4), both partitions' sign-off runs and their own checks beside it on cores 10 to 14; then both tops' sign-off runs side by side, the hand-off, and the top's own checks in `scripts/signoff` (scan shift, four-state reset, flat timing, SLVT share, clock report, latency and rate on netlists). Run 36 took 6 hours 36 minutes |

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | the reference model and the top bench |
| `tests/cases/` | the first RTL's traces with their generator, and inputs of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the project's OpenROAD stages |
| `signoff/` | sign-off configurations and the specification's limits |
| `eco/` | the search for the patch's nets in a partition netlist (`fire_nets.py`), the check of its gate form against the RTL patch (`patch_form.py`), the count of its gates against the placed spares with a timing copy of the netlist (`patch_fit.py`), the quorum bit 4 patches on the RTL and bench, the change script on the routed partition (`quorum_bit4.tcl`) and its make targets (`eco.mk`) |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and the records of runs that decided something |
