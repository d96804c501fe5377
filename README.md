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
and the design has been taken through routing to a GDS. Figures come from
the runs named in the table; the flow figures are from the layout run of
[runs/route_1.rst](runs/route_1.rst) on the netlist of commit 481af4e, and
the bench and mutant figures from commit ce30a34.

| Target (specification) | Measured | Run |
|---|---|---|
| 1.4 GHz at SS, 5% OCV, 21 ps setup uncertainty | setup +18.9 ps placed, +2.3 ps routed and extracted (flow's own timing) | route_1 |
| Hold at FF, 8 ps uncertainty | +0.8 ps routed (flow's own timing); +2.7 ps at the SRAM inputs | route_1 |
| Sustained workload, 1.4 points a cycle at L = 2 | 1.742 (`test=workload`) | bench at ce30a34 |
| About 88,000 cells (planned) | 125,933 synthesized, 145,819 routed; planned size corrected in the specification | synthesis, route_1 |
| Outline about 4.5:1, 62% starting utilization | core 492.75 x 109.62 um (4.50:1), 62.0% at the floorplan, 68.4% routed | route_1 |
| SLVT at most 25% of cells | 15.0% | route_1 |
| Clock insertion at most 400 ps at SS, port registers within 30 ps of the mean | 316.4 ps, skew 27.4 ps, port registers -10.3 ps | route_1 |
| Clock-pin slew at most 60 ps at TT | 46.2 ps | route_1 |
| Static IR drop at most 3% per rail | VDD 1.4%, VSS 2.5% (sign-off's power and ir checks, 53.4 mW) | route_1 |
| Signals on M1 to M7, supplies on M8 and M9 | as set in the flow; router DRC 0, overflow 0 | route_1 |
| Testbench, mutants | 12 of 12 runs pass; mutants 29 of 30 and 18 of 20 caught | signoff `--only bench,mutants` |
| Equivalence with the RTL | synthesized netlist proved equal; routed netlist in CI | make equiv |

### Closed

- Specification, interface, unit interfaces, floorplan document and review
  table (DR-1 to DR-20).
- Reference model, workload and the throughput estimate that led to the
  non-blocking hash lookup ([runs/hash_lookup_decision.rst](runs/hash_lookup_decision.rst)).
- Full RTL at `LANES` = 2 with unit testbenches, the top-level testbench with
  twelve runs, and sign-off's design, bench and mutants checks passing.
- Constraints for `func` and `shift`, synthesis, and the flow from floorplan
  through scan, placement, clock tree, hold repair, routing, fill and GDS.

### Open

- The whole `signoff run` in both modes at SS, TT and FF has not been
  recorded, so timing, electrical, DRC, LVS, crossings, gate-level simulation
  and coverage are not yet judged by sign-off. The flow's own margins are
  small (setup +2.3 ps, hold +0.8 ps).
- Coverage is not yet measured, and the RTL is not frozen.
- Mutant survivors: three, all in the hash unit's performance shortcuts
  (one recent-key table entry, lane 1's in-flight slot compare and in-flight
  flag). They change only how fast a lookup resolves, which no run checks.
- The four-state reset simulation (DR-9) and the scan shift simulation are
  not written yet.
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
the routed netlist against the RTL.

| Command | What it does |
|---|---|
| `make synth` | synthesis at the SS corner into `build/synth/` |
| `make flow-place`, `flow-route`, `flow-final`, `flow-gds` | the layout flow into `build/flow/`, a database after each stage |
| `make bench` | every testbench run in Verilator |
| `make unit` | the unit testbenches |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |
| `make check-floorplan`, `check-flow` | the floorplan and scan rules, and the flow gate |

Build results go to `build/`, which is never committed. A stage is redone
when the content of its inputs changes.
