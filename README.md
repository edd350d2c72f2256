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

![Placed pr_bank: index SRAMs below the pin band, bitmap SRAMs along the south edge](doc/images/pr_bank_place.png)

The picture is the placed partition of run R5 (`runs/bank_place.rst`), written
by `flow/scripts/image.py` with `SMALL_IMAGE=doc/images/pr_bank_place.png`.

**Status: not signed off.** Both levels are synthesized at full size and placed
on the designed floorplans at 888.888 ps. The partition is also routed with its
clock tree and spare gates: +34.5 ps setup at SS on extracted parasitics, no
router or antenna violation, and scan-path hold misses of up to 16.8 ps. Its first sign-off run
failed on hold, one clock slew, local IR drop (1.65%) and scan entries of the
configuration (`runs/bank_cts_route.rst`). The top meets the
placement target at -18.5 ps (run 12) after its scan chains were reordered.
No level has a sign-off verdict beyond the early checks and the
function checks.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock | 888.888 ps at SS 0.63 V 100 C, 5% OCV | partition: +50.1 ps placed (ideal clocks), +34.5 ps routed and extracted; top: -18.5 ps placed (ideal clocks, target no worse than -44 ps) | `runs/bank_place.rst` R5, `runs/bank_cts_route.rst` D1, `runs/top_place.rst` run 12 |
| rate | one hit per cycle | 1.0 hits per cycle (RTL bench, `test=workload`) | signoff bench, commit 71a98da |
| latency, west to east | at most 13 cycles | 13 cycles (RTL bench, `test=latency`) | signoff bench, commit 71a98da |
| latency and rate on netlists | as above | not measured yet | |
| hold | 8 ps uncertainty, SS and FF | partition routed: -16.8 ps at SS and -15.4 ps at FF on scan paths (sign-off run); top not judged | `runs/bank_cts_route.rst` D1 |
| SLVT share | at most 25% of cells | partition 0.3%, top 8.0% (placed) | `runs/bank_place.rst` R4, `runs/top_place.rst` run 12 |
| partition outline | rectangle, aspect 1.0 to 1.3, 53% start, M1 to M6 | 192 x 168 um, aspect 1.14, 53% at floorplan, 54.4% placed | `runs/bank_place.rst` |
| top outline | about 2:1, channels at most 12 um, M1 to M7 | 830 x 396 um (2.1:1), 10 um channels | `runs/top_place.rst` |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 1.65% VDD, 1.46% VSS (fails its 1%); top not run | `runs/bank_cts_route.rst` |
| partition size | 21,000 cells (estimate) | 23,845 cells at synthesis (`SLOTS` = 8) | `runs/bank_first_synth.rst` |
| top size | 15,000 cells of its own (estimate) | 10,929 logic cells placed | `runs/top_place.rst` run 12 |
| functional ECO | at most 150 cells added, 400 moved | trial synthesis only: the literal rule needs about 10 to 12 gates a pattern | `runs/eco_trial_synth.rst` |

## What is open

- Clock trees, routing, GDS and the full sign-off run at both levels.
- Mutants pass at both levels: at the top 26 of 30 over all modules and 19 of
  20 in control logic, in the partition 27 of 30 and 19 of 20 (bars 26 and
  14). The survivors are listed in `build/check/signoff_*/mutants/mutants.csv`
  after `make check`.
- Coverage joins the checks at RTL freeze.
- The quorum bit 4 change (requirement 7): 816 spare gates stand in the slot
  regions (`runs/bank_cts_route.rst`), and the patch is not yet made.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` signs a level off. It also needs OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform (synthesis), Yosys with
`read_slang`, Verilator, KLayout and GNU make.

## Building and testing

`build/` holds everything the flow makes and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make check` | the test command: sign-off of the sources at both levels (lock, design, bench, mutants), the first RTL's traces, the partition through global placement with the floorplan check, and the early sign-off checks of both levels |
| `make place-pr_bank` | the partition through placement |
| `make abstract-pr_bank` | the partition's LEF and Liberty views for the top |
| `make place-pr_engine` | the top through placement, on the partition's views |
| `tests/cases/record_traces.sh --compare` | the top-port traces against the first RTL's |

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
