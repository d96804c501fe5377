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

**Release 1.0** is commit 0265b5e. Run release-1, a whole
`make signoff RELEASE=1` on a clean clone of that commit, rebuilt the block
from the sources and printed SIGNOFF PASS with the release bars, with every
check in `func` and `shift` at SS, TT and FF and the project's own checks
and the views' checks passing, and nothing open in `signoff/pending`. Its
GDS is byte for byte equal to route-4's (commit ed620ee) and to that of
run signoff-2 (commit 294994a). Every sign-off figure of the table below
came out equal in it, and its rebuilt flow reports give the same placed
setup slack (+12.4 ps) and routed utilization (69.8%)
([runs/release_1.rst](runs/release_1.rst)). `make ci`
passed on a clean clone of the release commit in 36.0 minutes (run ci-5,
beside release-1). Commits after the release change only the records, the
documents and the script and make target that count the DRC windows of
several draws, and no input of the layout, the views or the other checks. Twenty-three more
DRC draws on the release GDS passed after it, and the windows judged rose
from 376 to 527 of 600. `make ci` passed on a clean clone of commit
f14900e, which holds them, in 29.4 minutes (run ci-6).

Release 1.0 hands over the views that `make views` builds into
`build/flow/views/` (none is committed): the GDS with fill as sign-off
judged it, the LEF abstract, Liberty timing models at SS, FF and TT in
`func` mode, the final Verilog netlist, SPEF at SS, TT and FF, the SDC of
`func` and `shift` as the block was closed, and the scan chain order. The
integration guide is [doc/integration.rst](doc/integration.rst).

The RTL is frozen (commit ce30a34, see the specification's RTL freeze) with
its outline, core 495.288 x 110.430 um and die 499.608 x 114.750 um. The
figures below come from signoff-2 unless the run column names another, and
release-1 measured the sign-off figures again with the same result. See
[runs/signoff_2.rst](runs/signoff_2.rst),
[runs/release_1.rst](runs/release_1.rst) and
[runs/route_4.rst](runs/route_4.rst). `runs/signoff.csv` is sign-off's
record of signoff-2, which release-1's record check compared.

| Target (specification) | Measured | Run |
|---|---|---|
| 1.4 GHz at SS, 5% OCV, 21 ps setup uncertainty | setup +14.5 ps (SS) | signoff-2 |
| Hold at FF, 8 ps uncertainty | +8.1 ps (FF); SRAM inputs +22.7 ps | signoff-2; route-4 flow's own extraction |
| Placed timing within 5% of the period | setup +12.4 ps after placement | route-4 (flow's placement report) |
| Sustained workload, 1.4 points a cycle at L = 2 | 1.742 (`test=workload`), goal check passes | signoff-2 |
| About 88,000 cells (planned) | 124,673 synthesized, 152,900 placed; planned size corrected in the specification | signoff-2 |
| Outline about 4.5:1, 62% starting utilization, frozen at RTL freeze | core 495.3 x 110.4 um (4.49:1), 62.0% at the floorplan, 69.8% routed in the flow's report, 70.3% in sign-off's placement check | route-4; signoff-2 |
| SLVT at most 25% of cells | 15.3% (23,387 of 152,900 cells) | signoff-2 (flow's design report) |
| Clock insertion at most 400 ps at SS, port registers within 30 ps of the mean | mean 365.7 ps, skew 29.1 ps, port registers within 5.8 ps | signoff-2 |
| Clock-pin slew at most 60 ps at TT | 37.7 ps | signoff-2 |
| Static IR drop at most 3% per rail | 1.47% VSS (10.3 mV), 1.40% VDD, at 54.1 mW | signoff-2 |
| Signals on M1 to M7, supplies on M8 and M9 | router DRC 0, routing check passes | signoff-2 |
| DRC (no class beyond a stock block's) and LVS | DRC 0 in 24 draws of 120 windows, 527 distinct windows of 600; LVS passes | release-1 and DRC draws on its GDS ([runs/drc_windows.rst](runs/drc_windows.rst)) |
| Testbench, coverage, mutants | 12 runs pass; 100% of lines and branches; 30 of 30 and 20 of 20 mutants caught | func-6; release-1 |
| Gate-level simulation, equivalence, crossings | synthesized and final netlists pass every run; final netlist equal to the RTL; crossings all listed | signoff-2; func-6 |
| Scan chains, reset to known state (DR-9) | 16 chains shift cleanly; no control output or gated configuration register unknown after reset | signoff-2 (own checks) |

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
- Release 1.0: SIGNOFF PASS with the release bars in release-1, on a clean
  clone of commit 0265b5e, with the flow rebuilt byte for byte, the views
  built and checked, and every figure equal to signoff-2's.
- Whole sign-off: SIGNOFF PASS in signoff-2, from a clean clone, with the
  flow rebuilt byte for byte. DRC was judged on the default draw and five
  more seeds, 376 distinct windows; 24 draws on the release GDS judged 527.
- Timing margins beyond the specification's uncertainty are derived in the
  floorplan document (*Timing margins*) and met in signoff-2. Every stage
  runs at eight threads, and the clock tree stage built three times from
  one placed database gave the same database byte for byte.
- Mutants: the three that survived in the hash unit's read-saving
  shortcuts are caught by `test=collide`, which counts the hash bank reads
  of a directed sector at the SRAM model and compares them with the
  reference model's count ([runs/mutants_1.rst](runs/mutants_1.rst)).
- The accumulator file's write-back buffer can hold two records of one
  voxel for one cycle. A directed sector of its unit testbench reaches that
  cycle, and an assertion over the unit's long runs shows that no fill ever
  finds two, so the choice of the newer record never decides a result
  (review row DR-16).
- Hand-off views: `make views` writes the GDS, LEF, Liberty at SS, FF and
  TT, SPEF, netlist, the SDC of both modes and the scan chain order into
  `build/flow/views/`, and
  `make signoff` builds and checks them too. On route-4 the LEF equals the
  database, and each Liberty model agrees with flat timing of the routed
  block within 3.8 ps at SS and FF, when the top derates the model's
  delay arcs by the same 5%. The integration guide is in
  [doc/integration.rst](doc/integration.rst); its port budget table gives
  route-4's flat timing of the views under the closed constraints, as
  `make port-budgets` prints it (least setup slack 9.4 ps at SS on
  `bb_rsp_ready`, least hold slack 22.6 ps at FF on `scan_in[2]`).

### Open

- 73 of the 600 DRC windows have not been judged by any of 24 draws: 38
  lie wholly over an SRAM, 34 partly over one, and 1 is clear of them
  ([runs/drc_windows.rst](runs/drc_windows.rst)).
- The SRAM figures (timing, power, drop) rest on typical-only views and are
  estimates.
- The `shift` mode has constraints and passes sign-off, but the views hold
  no timing model for it.
- The `VSS` ring on M8 ends 13.9 um short of its east side. The grid is
  joined through the M8 straps and sign-off's grid check passes.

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
| `make signoff` | the layout from the sources to the GDS, the project's own checks, the hand-off views and their checks, then the whole `signoff run` into `build/signoff/vfe/` (`RECORD=1` records it, `RELEASE=1` adds the release bars, `SIGNOFF_JOBS` sets its cores) |
| `make synth` | synthesis at the SS corner into `build/synth/` |
| `make flow-place`, `flow-route`, `flow-eco`, `flow-final`, `flow-gds` | the layout flow into `build/flow/`, a database after each stage |
| `make views`, `check-views` | the hand-off views into `build/flow/views/`, and their checks |
| `make port-budgets` | the slack of each port group in flat timing of the views, for the integration guide |
| `make drc-windows DRC_RUNS=...` | the DRC windows that sign-off draws judged, added to the list of those judged before (`runs/drc_windows.csv`; `DRC_LIST` writes the new list) |
| `make bench` | every testbench run in Verilator |
| `make unit` | the unit testbenches |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |
| `make check-floorplan`, `check-flow` | the floorplan and scan rules, and the flow gate |
| `make scan-shift`, `reset-x` | the scan shift simulation and the four-state reset check |

A whole `make signoff` took 2 h 39 min with the command on four cores
(signoff-2) and 2 h 9 min on six (release-1, with `make ci` beside it),
and the machine's memory in use peaked near 31 GB with other runs beside
it, so run one at a time. Build results go to `build/`,
which is never committed. A stage is redone
when the content of its inputs changes.
