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

![Routed pr_bank: index SRAMs in eight columns below the pin band, bitmap SRAMs along the south edge](doc/images/pr_bank_route.png)

The picture is the routed partition of the sign-off run in
`runs/signoff_bank_third.rst`, written by `flow/scripts/route_image.py` with
`SMALL_IMAGE=doc/images/pr_bank_route.png`.

**Status: the partition `pr_bank` is signed off; the top `pr_engine` is
routed to GDS but not signed off.** The RTL is frozen at commit 2be95b3 (see
below). The partition was built from it to GDS and its sign-off run ended in
`SIGNOFF PASS` (27 checks passed, among them DRC, LVS, equivalence, IR drop,
clocks and the gate-level bench): setup +1.6 ps at SS, hold +5.5 ps at FF,
port-register skew 37.1 ps against 44.4 ps, IR drop 0.81% against the
partition's 1%. The run is recorded in `runs/signoff_bank_third.rst` and
`runs/signoff.csv`.

The last top build, run 25 (`runs/top_fifth_pass.rst`), put the north-edge
port buffers in rows in the centre channel, halved the pitch of the top's M7
straps, gave the top's via stacks a cut pitch, made smaller clock clusters and
kept register arrays as registers in synthesis. Its sign-off run, without the
RTL-level checks (bench, coverage, mutants), passed IR drop (1.96% and
1.81% against 2%), DRC (the 48,789 V6 spacing markers of run 19 are gone),
routing, the RTL comparison, equivalence, gate-level simulation, LVS, grid,
placement, power and the corner, parasitics, constraint and exception
checks. It left setup (-15.7 ps at SS on `rst_n` into an AXI clock gate),
hold (-3.3 ps at SS on four scan inputs), 29 scan-enable slews (331.6 ps
against 320 ps) and one clock pin's slew at TT (196 ps against 60 ps). The
open items are listed below and in `signoff/pending`.

Our flat timing of the routed top reads setup -40.5 ps into the partitions'
inputs, where the timing on the partition views is met. The views carry
neither the 5% derates nor the transition at each input, so sign-off's
top-level timing on them is optimistic on those paths; see below.

## RTL freeze

The RTL was frozen at commit 2be95b3, after the event-number, close and
run-control revision and the top's table read. After it, an RTL change needs a
reason from a report, a review or a failing test. Both levels then passed the
bench, coverage and mutants, and the first RTL's workload and event-boundary
traces are reproduced exactly.

| level | lines | branches | mutants, all | mutants, control |
|---|---|---|---|---|
| `pr_bank` | 100% (255) | 97.1% (67 of 69) | 27 of 30 | 20 of 20 |
| `pr_engine` | 100% (653) | 98.3% (231 of 235) | 27 of 30 | 20 of 20 |

Coverage now runs in `make check` with the bench and mutants. The figures
above come from `signoff run --only bench,mutants` and `--only coverage` at
each level on the bench with the round-robin check and the `write_mask`,
`close_slots` and `reset_stages` runs. The partition's bench now takes the
same twelve runs as the top's. The round-robin check catches the partition's
mutant of the bank merge's priority update, and `close_slots` the top's
discard-count mutant. Before them the partition's control figure was 19 of
20 and the top's overall figure 26 of 30. Coverage did not change.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock | 888.888 ps at SS 0.63 V 100 C, 5% OCV | partition: +1.6 ps at sign-off; top: -15.7 ps at sign-off on run 25's route (+13.0 ps on run 24's); flat timing of run 25 -40.5 ps | `runs/signoff_bank_third.rst`, `runs/top_fifth_pass.rst` |
| rate | one hit per cycle | 1.0 hits per cycle on RTL (`test=workload`); on netlists see below | signoff bench |
| latency, west to east | at most 13 cycles | 13 cycles on RTL (`test=latency`); on netlists see below | signoff bench |
| latency and rate on netlists | as above | 13 cycles and 1.000 hits per cycle on the top's synthesized netlist with eight copies of the signed-off partition's routed netlist | `scripts/signoff/netlist_rate.sh`, run on the build of `runs/signoff_bank_third.rst` |
| hold | 8 ps uncertainty, SS and FF | partition: +5.5 ps at FF at sign-off; top: -3.3 ps at SS, met at FF, at sign-off on run 25's route; flat timing of run 25 -21.7 ps at FF | `runs/signoff_bank_third.rst`, `runs/top_fifth_pass.rst` |
| SLVT share | at most 25% of cells | partition 8.2% (routed), top's own cells 4.0% and the whole design 7.8% (run 25, routed) | `runs/signoff_bank_third.rst`, `scripts/signoff/slvt_share.py engine` on run 25 |
| partition outline | rectangle, aspect 1.0 to 1.3, 53% start, M1 to M6 | 192 x 168 um, aspect 1.14, 53% at floorplan, 58% routed | `runs/bank_place.rst`, `runs/signoff_bank_third.rst` |
| top outline | about 2:1, channels at most 12 um, M1 to M7 | 830 x 396 um (2.1:1), 10 um channels | `runs/top_place.rst` |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.81% at sign-off; top 1.96% (VDD) and 1.81% (VSS) at sign-off on run 25's route (3.44% and 3.45% on run 19's) | `runs/signoff_bank_third.rst`, `runs/top_fifth_pass.rst` |
| partition size | 21,000 cells (estimate) | 25,319 cells at synthesis | `runs/rtl_event_rules.rst` |
| top size | 15,000 cells of its own (estimate) | 14,755 cells at synthesis, 24,274 logic cells routed with the tree and hold buffers (run 25) | sign-off `size` check and final report of run 25, `runs/top_fifth_pass.rst` |
| functional ECO | at most 150 cells added, 400 moved | trial synthesis only: the literal rule needs about 10 to 12 gates a pattern | `runs/eco_trial_synth.rst` |

## What is open

The top's sign-off items, from the run on run 25's routed database
(`runs/top_fifth_pass.rst`), with what was done about each:

- Setup at SS: -15.7 ps on 5 endpoints, `rst_n` into the enable of
  `u_axi_slave/u_read_data_gate`. Our own extraction reads +4.7 ps on the
  same path, and run 24 met setup (+13.0 ps). The pin's 400 ps budget and
  clock gates that take axi_aclk about 150 ps before their registers leave
  little room. The RTL takes the raw pin into the axi_aclk domain, where the
  Specification (Clocks, resets and modes) says that `rst_n` is registered
  twice before it fans out. Using the first register stage there instead
  would end this path; it is an RTL change after the freeze and was not made.
- Hold: -3.3 ps at SS on four scan inputs in `u_road_merge`, met at FF.
  A global-route margin of 25 ps took in 4,502 endpoints and its repair did
  not end in 30 minutes, so the margin stayed at 10 ps. The ECO's hold-buffer
  step has not been seen to finish.
- Slew: 29 scan-enable pins of AXI and configuration registers, up to
  331.6 ps against 320 ps. The north-edge input nets (up to 665 ps on run 19
  and 486 ps on run 24) are under the limit since their port buffers stand in
  the centre channel's rows.
- Clock slew at TT: 196 ps against 60 ps on one of 4,238 clock pins,
  `u_road_merge/end_index[5]`, a register on an upper level of the tree (a
  BUFx8 that drives ten leaf buffers over 200 um). Run 24 had 45 pins up to
  118 ps on leaf nets 174 um wide; the smaller clusters of run 25 mended
  those.
- Partition views: the flat timing of run 25 reads -40.5 ps into the
  partitions' inputs (`cfg_wdata`, `cfg_addr`, `rst_n`), where the timing on
  the views is met. OpenSTA writes a view with a sharp edge at each input and
  without the derates, so the view's setup and hold values miss up to 73 ps
  of input transition and about 30 ps of derate on these paths. The views
  must be written with the derates folded in and at a bound on the input
  transition that the top's repair then keeps; that needs new views and a
  top build from the tree. The flat hold of -21.7 ps at FF on
  `hit_superstrip[8]` into `u_hit_filter`, where sign-off's hold at FF is
  met, was not traced.
- Sign-off record: `runs/signoff.csv` has no row for the top; it is written
  by a whole run with `--record`, which run 25 did not have, because the
  RTL-level checks were left out for time.
- The project's own checks on run 25: `scan_shift` passed (17 chains,
  35,230 flops), `xprop` passed, `slvt_share` passed, `clock_report` passed
  (the top's own cells fill 8.1% of its rows; the check used to count the
  partitions and read 80%). `flat_timing engine` fails as above. It had left
  275,397 nets without parasitics on run 19, because each `read_spef` of a
  partition replaced the parasitics read before it.
- The partitions' scan inputs are held at 0 in the equivalence checks
  (`[[inserted]]`). This is a weakness: scan stitching feeds them from the
  top's flops, and only `scan_shift` shows that the chains are whole.
- The top's final report in shift mode stops at `check_setup` with about
  3,300 unconstrained endpoints (`s_axi_rdata` and scan inputs among them),
  on runs 24 and 25, while sign-off's `constrained` check passes in both
  modes. The cause was not traced. The stage after it, the routed picture,
  was made by hand for run 25.
- The partition's hold repair on the routed database (`make
  timing-eco-pr_bank`) still does not converge in its incremental detailed
  route; the partition passes without it. The top's ECO puts delay buffers in
  only when threshold swaps leave hold below zero; that step has not been seen
  to finish (its detailed route passes over the whole top).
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
  - `reset_held` stuck at 1 in `pr_engine.sv`. After a reset of two cycles or
    more the core leaves reset one cycle later. Hits are ignored until
    `CTRL.run` is written, and Interface lets ready stay low for one extra
    `axi_aclk` cycle after a core reset, which covers the only change seen at
    the ports.
  - The `!road_valid` term of `merge_empty`. Without it, idle rises at the
    edge that samples the last end-of-event word instead of one cycle later,
    and Interface allows both.
- `make check` (`.ci/run`) from a fresh clone with an empty HOME passed 7 of
  7 in about 24 minutes on commit bdba303, with the machine otherwise idle;
  the aim is about 20 minutes.
- The quorum bit 4 change (requirement 7): the spare gates stand in the slot
  regions, and the patch is not yet made.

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
| `make gds-pr_bank views-pr_bank` | the partition to GDS and its routed LEF and Liberty views |
| `make -f flow/pr_engine/stages.mk final-report-pr_engine BANK_VIEWS=build/pr_bank BANK_LATE_VIEWS=build/pr_bank/views` | the top from its placement on the partition's placed views, through the tree and routing on the routed views, the routed threshold-voltage ECO, GDS and its final reports; run it after the partition's views, never beside another make on the partition. The detailed route takes 1 to 1.75 hours at 14 threads (run 25: 1 hour 43 minutes, 17.7 GB at its peak). `ENGINE_ECO_HOLD_BUFFERS=1` adds the ECO's hold-buffer step, which has not been seen to finish |
| `make timing-eco-pr_bank` | hold repair on the routed partition; outside the chain, because its incremental route does not converge |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command at each level, and the project's own checks in `scripts/signoff` (scan shift, four-state reset, flat timing, SLVT share, clock report, latency and rate on netlists); it takes hours |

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
| `eco/` | the quorum bit 4 change as a patch on the RTL |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and the records of runs that decided something |
