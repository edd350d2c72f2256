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

**Status: both levels are signed off. The partition `pr_bank` and the top
`pr_engine` each ended their whole sign-off run on the last build, run 27, in
`SIGNOFF PASS`.** The RTL is frozen at
commit 2be95b3 (see below). The partition was built from it to GDS and its
sign-off run ended in `SIGNOFF PASS` (27 checks passed, among them DRC, LVS,
equivalence, IR drop, clocks and the gate-level bench): setup +1.6 ps at SS,
hold +5.5 ps at FF, port-register skew 37.1 ps against 44.4 ps, IR drop
0.81% against the partition's 1%. The run is recorded in
`runs/signoff_bank_third.rst` and `runs/signoff.csv`.

The last build, run 27 (`runs/top_seventh_pass.rst`), rebuilt both levels
from an empty build folder. The partition's rebuild repeated the signed-off
one: its sign-off run passed again with all 18 recorded figures equal. The
top reads a second partition view a corner with the earliest clock-to-output
arcs for hold, buffers every heavily loaded partition output at global
route, and mends shift-mode hold in its routed ECO. Its first whole sign-off
run on run 27 passed 28 checks: setup +0.16 ps at SS, hold +5.1 ps, no slew
or capacitance miss, clocks, DRC, LVS, equivalence, the RTL comparison, the
bench, coverage, mutants and the gate-level bench. It failed `levels`,
because the partition's own run was not yet in the new build folder, and for
the same reason its power and IR figures left the partitions out. After the
partition's run, a second whole run of the top ended in `SIGNOFF PASS` with
29 checks passed, IR drop 1.96% and 1.81% against 2%, and 1,013 mW.
Flat timing across both levels passes on run 27 (setup +1.2 ps, hold
+3.6 ps).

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
| core clock | 888.888 ps at SS 0.63 V 100 C, 5% OCV | partition: +1.6 ps at sign-off (again on run 27's rebuild); top: +0.16 ps at sign-off on run 27's route (+1.4 ps on run 26's); flat timing of run 27 +1.2 ps | `runs/signoff_bank_third.rst`, `runs/top_seventh_pass.rst` |
| rate | one hit per cycle | 1.0 hits per cycle on RTL (`test=workload`); on netlists see below | signoff bench |
| latency, west to east | at most 13 cycles | 13 cycles on RTL (`test=latency`); on netlists see below | signoff bench |
| latency and rate on netlists | as above | 13 cycles and 1.000 hits per cycle on the top's routed netlist with eight copies of the partition's routed netlist (run 27) | `scripts/signoff/netlist_rate.sh` on run 27, `runs/top_seventh_pass.rst` |
| hold | 8 ps uncertainty, SS and FF | partition: +5.5 ps at FF at sign-off; top: +5.1 ps at sign-off on run 27's route (on the partition views' latest arcs, see below); flat timing of run 27 +5.1 ps at FF in the functional mode, +3.6 ps in shift mode | `runs/signoff_bank_third.rst`, `runs/top_seventh_pass.rst` |
| SLVT share | at most 25% of cells | partition 8.2% (routed), top's own cells 3.3% and the whole design 7.8% (run 27, routed) | `runs/signoff_bank_third.rst`, `scripts/signoff/slvt_share.py engine` on run 27 |
| partition outline | rectangle, aspect 1.0 to 1.3, 53% start, M1 to M6 | 192 x 168 um, aspect 1.14, 53% at floorplan, 58% routed | `runs/bank_place.rst`, `runs/signoff_bank_third.rst` |
| top outline | about 2:1, channels at most 12 um, M1 to M7 | 830 x 396 um (2.1:1), 10 um channels | `runs/top_place.rst` |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.81% at sign-off; top 1.96% (VDD) and 1.81% (VSS) at sign-off on run 27's route (3.44% and 3.45% on run 19's) | `runs/signoff_bank_third.rst`, `runs/top_seventh_pass.rst` |
| partition size | 21,000 cells (estimate) | 25,319 cells at synthesis | `runs/rtl_event_rules.rst` |
| top size | 15,000 cells of its own (estimate) | 14,755 cells at synthesis, 25,619 logic cells routed with the tree and hold buffers (run 27) | sign-off `size` check and final report of run 27, `runs/top_seventh_pass.rst` |
| functional ECO | at most 150 cells added, 400 moved | trial synthesis only: the literal rule needs about 10 to 12 gates a pattern | `runs/eco_trial_synth.rst` |

## What is open

The top's sign-off items on run 27's routed database
(`runs/top_seventh_pass.rst`), with what was done about each:

- `levels`: the first whole run failed it because the build folder was new
  and held no run of the partition's own. That run was made on the rebuilt
  GDS (`SIGNOFF PASS`, every recorded figure equal), and the top's second
  whole run then passed. The top's sign-off needs the partition's run in the
  same build folder first, as `make signoff` orders them.
- Run 26's capacitance miss is mended: global route buffers every partition
  output above 60% of the views' 8 fF or with a load more than 25 um away
  (141 of 816 in run 27); the heaviest output now reads 6.3 fF at sign-off.
- Partition views: `write_timing_model` writes each clock-to-output arc from
  the latest path to the pin, so a top that times hold on it alone is
  optimistic, by up to 13 ps at FF and 23 ps at SS on this partition. The
  views now come with `pr_bank_CORNER_min.lib` (`flow/scripts/view_min.tcl`),
  which the top's flow reads as each corner's minimum library. Sign-off's
  top-level run reads one library a corner, the latest; its hold on the
  partition outputs is therefore still optimistic, and flat timing is the
  check that covers them. The placed and post-tree abstracts, which the
  top's placement reads, are still written without the fold and the min
  views.
- Flat timing of run 27 passes (setup +1.2 ps at SS, hold +5.1 ps at FF in
  the functional mode and +3.6 ps in shift mode) and agrees with the top's
  own report on the views to 0.1 ps; run 26's -4.8 ps came from the latest
  clock-to-output arcs above.
- Setup at sign-off is +0.16 ps, on `u_cfg_master/cfg_wdata[23]` into
  `u_bank0/cfg_wdata[23]`: met, with almost nothing to spare.
- The project's own checks on run 27: `scan_shift` (17 chains, 35,230
  flops), `xprop`, `slvt_share` (the top's own cells 3.3%, the whole design
  7.8%), `clock_report` (8.3% of the top's rows) and `flat_timing engine`
  pass.
- OpenSTA's `write_timing_model` wrote no clock-to-output arc for an output
  that also has a path from an input, on a small test design. The partition
  has no such output (its views hold no combinational arc), and
  `view_min.tcl` stops when a view has no clock-to-output arc.
- The locked limits plan 42,000 cells for the partition and 30,000 for the
  top, twice the requirements' estimates (21,000 and 15,000), so the size
  check allows up to three times the estimates. The limits were not changed.
- The partitions' scan inputs are held at 0 in the equivalence checks
  (`[[inserted]]`). This is a weakness: scan stitching feeds them from the
  top's flops, and only `scan_shift` shows that the chains are whole.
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
  7 in 17 minutes on commit b0b74d2, and in 13 minutes on commit 6b04eae,
  with the machine otherwise idle both times. The
  first RTL's trace comparison now runs beside the partition flow; before,
  it ran ahead of it, and the check took 24 minutes (with another Verilator
  build on four cores beside it).
- `make signoff` has not been run in one piece. Reading the script showed
  that it never built the partition's placed abstract, which the top's
  synthesis reads; it now does. Its build steps were then run from a fresh
  clone at run 27's thread counts (`runs/clean_rebuild.rst`): both levels
  came out identical to run 27, GDS apart from its dates, in 2 hours 12
  minutes, and the sign-off runs of both levels in the clone ended in
  `SIGNOFF PASS` with every recorded figure equal. The script now runs
  those steps at those thread counts, since a router's result depends on its
  thread count. The script in this form has not been run.
- The quorum bit 4 change (requirement 7) is not made. The spare gates stand
  in the slot regions. A simulation of the routed partition netlist
  (`eco/fire_nets.py`, `runs/eco_rectification.rst`) found every pattern's
  fire net, where the patch goes in, but only some of the compare bits that
  its "greater than" term needs: 45 of the 64 patterns lack one. With the
  present spare mix and netlist the patch needs well over the 150 added cells
  that the requirement allows. Keeping the compare bits through synthesis and
  matching the spare mix to the patch's gates would both change the base,
  which would then be built and signed off again.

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
| `make -f flow/pr_engine/stages.mk final-report-pr_engine BANK_VIEWS=build/pr_bank BANK_LATE_VIEWS=build/pr_bank/views` | the top from its placement on the partition's placed views, through the tree and routing on the routed views, the routed threshold-voltage ECO, GDS and its final reports; run it after the partition's views, never beside another make on the partition. The detailed route takes 1.5 to 1.75 hours at 14 threads (run 27: 1 hour 28 minutes, 16.3 GB at its peak). `ENGINE_ECO_HOLD_BUFFERS=1` adds the ECO's hold-buffer step, which has not been seen to finish |
| `make timing-eco-pr_bank` | hold repair on the routed partition; outside the chain, because its incremental route does not converge |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff`. A tool that times the top on the partition's views reads `pr_bank_CORNER.lib` as the late (maximum) library and `pr_bank_CORNER_min.lib` as the early (minimum) one: the first has the latest path to each output, so hold on it alone is optimistic by up to 13 ps at FF and 23 ps at SS |
| `make signoff` | both levels from a clean checkout to GDS at the signed-off build's thread counts (8 for the partition, 7 for the top's placement beside it, 14 for the top after it), the sign-off command at each level, and the project's own checks in `scripts/signoff` (scan shift, four-state reset, flat timing, SLVT share, clock report, latency and rate on netlists); it takes hours |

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
| `eco/` | the quorum bit 4 change as a patch on the RTL, the search for its nets in the routed partition (`fire_nets.py`) and the check of its gate form (`patch_form.py`) |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and the records of runs that decided something |
