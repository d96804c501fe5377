# Brooklime-VFE

Brooklime-VFE is the dynamic voxelizer and voxel feature encoder of a lidar
perception accelerator. It takes four points a beat from the point
aggregation DMA, gives each point a voxel ID through a hash table, sorts and
accumulates the points of each voxel, and at the end of every sector encodes
each voxel into sixteen INT8 features, which the sparse-convolution backbone
reads by voxel ID. It is one flat ASAP7 hard macro (level and top module
`vfe`, no partitions) with 16 SRAMs, built for 1.4 GHz at the SS corner.

![Routed layout](runs/layout_routed.png)

## Status

The block is **not signed off**. The RTL is frozen (commit ce30a34, see the
specification's RTL freeze) with its outline, core 495.288 x 110.430 um and
die 499.608 x 114.750 um. The first whole `signoff run`, signoff-1, judged
every check in `func` and `shift` at SS, TT and FF on commit 6137a0e and
the route-2 layout: 27 checks passed, and DRC failed on 7,647 grid via pads
on M5 (rule M5.W.3). The grid was mended in route-3 (commit 8015c70), whose
DRC, slack, electrical, routing, LVS, power and drop checks pass by partial
runs; the whole run has not yet been repeated on it. `make ci` passed on a
clean clone of commit 1906a8f in 27.9 minutes. See
[runs/signoff_1.rst](runs/signoff_1.rst) and [runs/route_3.rst](runs/route_3.rst).
`runs/signoff.csv` is sign-off's record of signoff-1.

| Target (specification) | Measured | Run |
|---|---|---|
| 1.4 GHz at SS, 5% OCV, 21 ps setup uncertainty | setup +14.5 ps (SS); +23.3 ps on route-3 | signoff-1; route-3 partial |
| Hold at FF, 8 ps uncertainty | +0.8 ps (FF); +0.4 ps on route-3 | signoff-1; route-3 partial |
| Placed timing within 5% of the period | setup +18.9 ps after placement | route_1 |
| Sustained workload, 1.4 points a cycle at L = 2 | 1.742 (`test=workload`), goal check passes | signoff-1 |
| About 88,000 cells (planned) | 124,673 synthesized, 148,914 placed; planned size corrected in the specification | signoff-1 |
| Outline about 4.5:1, 62% starting utilization, frozen at RTL freeze | core 495.3 x 110.4 um (4.49:1), 62.0% at the floorplan, 69.9% routed | signoff-1 |
| SLVT at most 25% of cells | 17.0% (25,376 of 148,993 cells) | route-3 (design report) |
| Clock insertion at most 400 ps at SS, port registers within 30 ps of the mean | 367 ps, skew 26.7 ps, port skew 12.3 ps | signoff-1 (clocks check) |
| Clock-pin slew at most 60 ps at TT | 37.4 ps | signoff-1 (clocks check) |
| Static IR drop at most 3% per rail | 1.37% (9.6 mV) at 54.2 mW; 1.44% (10.1 mV) at 54.3 mW on route-3 | signoff-1; route-3 partial |
| Signals on M1 to M7, supplies on M8 and M9 | router DRC 0, overflow 0, routing check passes | signoff-1; route-3 |
| DRC (no class beyond a stock block's) and LVS | LVS passes; DRC 7,647 markers of M5.W.3 on route-2, 0 on route-3 | signoff-1; route-3 partial |
| Testbench, coverage, mutants | 12 runs pass; 100% of lines and branches; 29 of 30 and 18 of 20 mutants caught | signoff-1 and CI |
| Gate-level simulation, equivalence, crossings | synthesized and final netlists pass every run; final netlist equal to the RTL; 1,972 crossings all listed | signoff-1 and CI |
| Scan chains, reset to known state (DR-9) | 16 chains shift cleanly; no control output or gated configuration register unknown after reset | CI |

### Closed

- Specification, interface, unit interfaces, floorplan document and review
  table (DR-1 to DR-20).
- Reference model, workload and the throughput estimate that led to the
  non-blocking hash lookup ([runs/hash_lookup_decision.rst](runs/hash_lookup_decision.rst)).
- Full RTL at `LANES` = 2, frozen with its outline, with unit testbenches and
  the top-level testbench (twelve runs, the most that sign-off allows), at
  100% line and branch coverage.
- Constraints for `func` and `shift`, synthesis, and the flow from floorplan
  through scan, placement, clock tree, hold repair, routing, fill and GDS,
  with the floorplan check, the flow gate, the scan shift simulation and the
  four-state reset check in CI. The block is flat, with no partitions, so
  there is no hierarchy to time flat.
- A whole sign-off run in both modes at every corner, recorded in
  `runs/signoff.csv`, with its one miss listed and mended.

### Open

- The whole sign-off run has not been repeated on the route-3 layout, so
  the block has no SIGNOFF PASS. That layout passes sign-off's DRC (two
  draws of 120 windows), slack, electrical, routing, LVS, power and drop
  checks by partial runs. This stands in `signoff/pending`.
- Margins are small: hold is +0.8 ps at FF and setup +14.5 ps at SS in
  signoff-1. Paths through the SRAMs, and their power, rest on typical-only
  views and are estimates.
- Three mutants survive, all in the hash unit's shortcuts (one recent-key
  table entry, lane 1's in-flight slot compare and its in-flight flag).
  `test=collide` now drives each of their conditions, and every one passes
  with the same records and drop counts. The shortcuts only save SRAM reads,
  so these mutants change cycle counts (31,393 against 31,396 to 31,406 in
  the race sectors) and nothing that the specification states.
- Two records of one voxel in the write-back buffer at once never occurred in
  the unit testbench, so taking the newer of the two is untested.

Sign-off's mutants check reads the RTL through Yosys into Verilator, which
evaluates a negative part-select base wrongly; two indexed writes in the RTL
were rewritten as decoded writes so that both readings agree.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, formats, microarchitecture, clocks and resets, workload |
| [doc/interface.rst](doc/interface.rst) | ports, protocols, resets, and where requests meet |
| [doc/units.rst](doc/units.rst) | signals between the units |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, regions, macros, pins, power grid, clock tree, budgets |
| [doc/design_review.rst](doc/design_review.rst) | review findings DR-1 to DR-20 with fixes and tests |
| [runs/](runs/) | table of runs (runs.csv) and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, place-and-route, simulation and equivalence tools, their versions and the steps they run |

## Building

You need the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`), the
team's tools listed in [tools/README.rst](tools/README.rst), Verilator,
Yosys, OpenROAD, KLayout and Python 3. Sign-off needs the `signoff` command,
which is a required tool: only its verdict SIGNOFF PASS counts as signed off.

The test command is `make ci`. It runs lint, the unit testbenches,
sign-off's lock, design, bench, coverage and mutants checks on four cores
beside synthesis and the whole flow to the GDS, the floorplan check and its self-test, the early sign-off
run on the placed design, the flow gate (setup, hold, router DRC, unrouted
nets, placement, supplies) and its self-test, and the equivalence check of
the routed netlist against the RTL, the scan shift simulation and the
four-state reset check, each of the project's own checks with its
self-test.

| Command | What it does |
|---|---|
| `make signoff` | the layout from the sources to the GDS, the project's own checks, then the whole `signoff run` into `build/signoff/vfe/` (`RECORD=1` records it) |
| `make synth` | synthesis at the SS corner into `build/synth/` |
| `make flow-place`, `flow-route`, `flow-final`, `flow-gds` | the layout flow into `build/flow/`, a database after each stage |
| `make bench` | every testbench run in Verilator |
| `make unit` | the unit testbenches |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |
| `make check-floorplan`, `check-flow` | the floorplan and scan rules, and the flow gate |
| `make scan-shift`, `reset-x` | the scan shift simulation and the four-state reset check |

A whole sign-off run took 142 minutes on four cores and up to 32.5 GB of
memory (signoff-1), so run one at a time. Build results go to `build/`,
which is never committed. A stage is redone
when the content of its inputs changes.
