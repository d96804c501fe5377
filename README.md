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
the route-2 layout: 27 checks passed, and DRC failed on grid via pads on M5,
which route-3 mended. Route-4 (commit ed620ee) adds a post-route repair
stage and keeps 15 ps of hold at the SRAM inputs. Its slack, electrical,
routing, LVS and DRC checks pass in partial sign-off runs. The whole run has
not yet been made on route-4, so there is no SIGNOFF PASS. `make ci` passed
on a clean clone of commit 7c48a0e in 32.9 minutes (run ci-3, with partial
sign-off runs beside it). The figures below
come from commit ed620ee unless the run column names another. See
[runs/route_4.rst](runs/route_4.rst), [runs/signoff_1.rst](runs/signoff_1.rst)
and [runs/route_3.rst](runs/route_3.rst). `runs/signoff.csv` is sign-off's
record of signoff-1.

| Target (specification) | Measured | Run |
|---|---|---|
| 1.4 GHz at SS, 5% OCV, 21 ps setup uncertainty | setup +14.5 ps (SS) | route-4 partial sign-off |
| Hold at FF, 8 ps uncertainty | +8.1 ps (FF); SRAM inputs +22.7 ps in the flow's extraction | route-4 partial sign-off; route-4 flow |
| Placed timing within 5% of the period | setup +18.9 ps after placement | route_1 |
| Sustained workload, 1.4 points a cycle at L = 2 | 1.742 (`test=workload`), goal check passes | signoff-1 |
| About 88,000 cells (planned) | 124,673 synthesized, 152,900 placed; planned size corrected in the specification | signoff-1; route-4 |
| Outline about 4.5:1, 62% starting utilization, frozen at RTL freeze | core 495.3 x 110.4 um (4.49:1), 62.0% at the floorplan, 69.8% routed | route-4 |
| SLVT at most 25% of cells | 15.3% (23,387 of 152,900 cells) | route-4 (design report) |
| Clock insertion at most 400 ps at SS, port registers within 30 ps of the mean | 377.2 ps, skew 29.3 ps, port registers within 7.3 ps | route-4 (flow's clock report) |
| Clock-pin slew at most 60 ps at TT | 36.9 ps | route-4 (flow's clock report) |
| Static IR drop at most 3% per rail | 1.37% (9.6 mV) at 54.2 mW; 1.44% at 54.3 mW on route-3 | signoff-1; route-3 partial |
| Signals on M1 to M7, supplies on M8 and M9 | router DRC 0, no gcell edge short of tracks, routing check passes | route-4 |
| DRC (no class beyond a stock block's) and LVS | DRC 0 in one draw of 120 windows, LVS passes | route-4 partial sign-off |
| Testbench, coverage, mutants | 12 runs pass; 100% of lines and branches; 30 of 30 and 20 of 20 mutants caught | signoff-1 and CI; mutants-1 |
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
  through scan, placement, clock tree, routing, post-route repair, fill and
  GDS, with the floorplan check, the flow gate, the scan shift simulation and
  the four-state reset check in CI. The block is flat, with no partitions.
- Timing margins beyond the specification's uncertainty are derived in the
  floorplan document (*Timing margins*) and met in the flow and in sign-off's
  partial slack run on route-4. Every stage runs at eight threads, and the
  clock tree stage built three times from one placed database gave the same
  database byte for byte.
- Mutants: the three that survived in the hash unit's read-saving
  shortcuts are caught by `test=collide`, which counts the hash bank reads
  of a directed sector at the SRAM model and compares them with the
  reference model's count ([runs/mutants_1.rst](runs/mutants_1.rst)).
- Hand-off views: `make views` writes the GDS, LEF, Liberty at SS, FF and
  TT, SPEF, netlist and the SDC of both modes into `build/flow/views/`.
  `make check-views` checks them, and the integration guide is in
  [doc/integration.rst](doc/integration.rst). On route-4 the LEF equals the
  database, and each Liberty model agrees with flat timing of the routed
  block within 3.8 ps at SS and FF, when the top derates the model's
  delay arcs by the same 5%. Most other figures in the guide are route-3's.

### Open

- No whole sign-off run on route-4, so no SIGNOFF PASS. This stands in
  `signoff/pending`. A whole run took 142 minutes (signoff-1). Power and
  drop, and sign-off's clocks check, have not been run on route-4. DRC was
  judged on one draw of 120 of the 600 windows.
- Two records of one voxel in the write-back buffer at once never occurred
  in the unit testbench, so taking the newer of the two is untested.
- The SRAM figures (timing, power) rest on typical-only views and are
  estimates.

Sign-off's mutants check reads the RTL through Yosys into Verilator, which
evaluates a negative part-select base wrongly; two indexed writes in the RTL
were rewritten as decoded writes so that both readings agree.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, formats, microarchitecture, clocks and resets, workload |
| [doc/interface.rst](doc/interface.rst) | ports, protocols, resets, and where requests meet |
| [doc/units.rst](doc/units.rst) | signals between the units |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, regions, macros, pins, power grid, clock tree, margins, budgets |
| [doc/integration.rst](doc/integration.rst) | placing the block in the chip: outline, pins, supply, clocks, resets, budgets, scan, views |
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
| `make flow-place`, `flow-route`, `flow-eco`, `flow-final`, `flow-gds` | the layout flow into `build/flow/`, a database after each stage |
| `make views`, `check-views` | the hand-off views into `build/flow/views/`, and their checks |
| `make bench` | every testbench run in Verilator |
| `make unit` | the unit testbenches |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |
| `make check-floorplan`, `check-flow` | the floorplan and scan rules, and the flow gate |
| `make scan-shift`, `reset-x` | the scan shift simulation and the four-state reset check |

A whole sign-off run took 142 minutes on four cores and up to 32.5 GB of
memory (signoff-1), so run one at a time. Build results go to `build/`,
which is never committed. A stage is redone
when the content of its inputs changes.
