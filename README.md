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

The block is **not signed off**: no whole `signoff run` has been recorded
yet. The RTL is complete at full size (`LANES` = 2), the testbench passes,
and the design has been taken through routing to a GDS. Unless a row says
otherwise, figures come from `make ci` run on a clean clone of commit
080ef08 (32 minutes, passed), whose RTL and flow equal those of the runs
route-1d of [runs/route_1.rst](runs/route_1.rst) (sign-off's slack and
electrical checks on commit ce30a34's layout) and the mutants run.

| Target (specification) | Measured | Run |
|---|---|---|
| 1.4 GHz at SS, 5% OCV, 21 ps setup uncertainty | setup +3.9 ps (flow's extraction); +9.5 ps by sign-off's slack check | CI at 080ef08; route-1d |
| Placed timing within 5% of the period | setup +18.9 ps after placement | route_1 |
| Hold at FF, 8 ps uncertainty | +2.9 ps (flow's extraction); +1.5 ps by sign-off's slack check | CI at 080ef08; route-1d |
| Sustained workload, 1.4 points a cycle at L = 2 | 1.742 (`test=workload`) | sign-off bench check in CI |
| About 88,000 cells (planned) | 124,673 synthesized, about 147,000 routed; planned size corrected in the specification | CI at 080ef08; route-1d |
| Outline about 4.5:1, 62% starting utilization | core 495.3 x 110.4 um (4.49:1), 62.0% at the floorplan | CI at 080ef08 |
| SLVT at most 25% of cells | 13.6% | route-1d |
| Clock insertion at most 400 ps at SS, port registers within 30 ps of the mean | 369.9 ps, skew 38.2 ps, port registers within 9.6 ps (316 to 370 ps over the runs) | route-1d |
| Clock-pin slew at most 60 ps at TT | 45.1 ps (sign-off's clocks check) | route-1d |
| Static IR drop at most 3% per rail | VDD 2.1%, VSS 1.6% at 52.3 mW (sign-off's power and ir checks) | route-1d |
| Signals on M1 to M7, supplies on M8 and M9 | router DRC 0, global-route overflow 0, no unrouted net | CI at 080ef08 |
| Testbench, mutants | 12 of 12 runs pass; mutants 29 of 30 and 18 of 20 caught | sign-off in CI |
| Coverage, 90% of lines and branches | 88.8% of lines, 73.5% of branches (listed open) | sign-off coverage check at 080ef08 |
| Equivalence with the RTL | routed netlist proved equal | CI at 080ef08 |
| Scan chains, reset to known state (DR-9) | 16 chains shift cleanly; no control output or gated configuration register unknown after reset | CI at 080ef08 |

### Closed

- Specification, interface, unit interfaces, floorplan document and review
  table (DR-1 to DR-20).
- Reference model, workload and the throughput estimate that led to the
  non-blocking hash lookup ([runs/hash_lookup_decision.rst](runs/hash_lookup_decision.rst)).
- Full RTL at `LANES` = 2 with unit testbenches, the top-level testbench with
  twelve runs, and sign-off's design, bench and mutants checks passing.
- Constraints for `func` and `shift`, synthesis, and the flow from floorplan
  through scan, placement, clock tree, hold repair, routing, fill and GDS,
  with the floorplan check, the flow gate, the scan shift simulation and the
  four-state reset check in CI. The block is flat, with no partitions, so
  there is no hierarchy to time flat.

### Open

- The whole `signoff run` in both modes at SS, TT and FF has not been
  recorded, so DRC, LVS, crossings, structure, gate-level simulation and
  the record are not yet judged by sign-off. Timing, electrical, clocks,
  power and drop were judged by partial runs only. The margins are small
  (a few ps of setup and hold).
- Coverage is below the bar (88.8% of lines, 73.5% of branches), mostly
  case items of the reciprocal-of-count table for counts that no run
  reaches. It is not yet in CI, and the RTL is not frozen.
- Mutant survivors: three, all in the hash unit's performance shortcuts
  (one recent-key table entry, lane 1's in-flight slot compare and in-flight
  flag). Each was run on the workload and moves the rate by under 0.3%
  (1.742, 1.740 and 1.746 against 1.742), so no test tells them apart yet.
- Two records of one voxel in the write-back buffer at once never occurred in
  the unit testbench, so taking the newer of the two is untested.

The sign-off command needs four cores at this size (see
[runs/synthesis.rst](runs/synthesis.rst)). Its mutants check reads the RTL
through Yosys into Verilator, which evaluates a negative part-select base
wrongly; two indexed writes in the RTL were rewritten as decoded writes so
that both readings agree.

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
sign-off's lock, design, bench and mutants checks, synthesis, the whole
flow to the GDS, the floorplan check and its self-test, the early sign-off
run on the placed design, the flow gate (setup, hold, router DRC, unrouted
nets, placement, supplies) and its self-test, and the equivalence check of
the routed netlist against the RTL, the scan shift simulation and the
four-state reset check, each of the project's own checks with its
self-test.

| Command | What it does |
|---|---|
| `make synth` | synthesis at the SS corner into `build/synth/` |
| `make flow-place`, `flow-route`, `flow-final`, `flow-gds` | the layout flow into `build/flow/`, a database after each stage |
| `make bench` | every testbench run in Verilator |
| `make unit` | the unit testbenches |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |
| `make check-floorplan`, `check-flow` | the floorplan and scan rules, and the flow gate |
| `make scan-shift`, `reset-x` | the scan shift simulation and the four-state reset check |

Build results go to `build/`, which is never committed. A stage is redone
when the content of its inputs changes.
