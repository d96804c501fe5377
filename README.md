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

**Release 1.0.1** is commit cd76692. It is release 1.0 with two
changes. The `VSS` ring, whose M8 sides stopped 13.9 um short of its east
side, is closed by a metal-only ECO on release 1.0's finished database
(stage `12_ring_eco`; [runs/ring_eco.rst](runs/ring_eco.rst)), and the
hand-off views gain Liberty models of the `shift` mode at SS and FF. Run
release-2, a whole `make signoff RELEASE=1` on a clean clone of the release
commit, printed SIGNOFF PASS with the release bars, with every check in
`func` and `shift` at SS, TT and FF, the project's own checks and the views'
checks passing, and nothing open in `signoff/pending`
([runs/release_2.rst](runs/release_2.rst)). Its record check compared its
figures with `runs/signoff.csv`, which run signoff-3 (`make signoff
RECORD=1`, SIGNOFF PASS, on a clean clone of commit 93ca241 with the same
layout and checks) wrote again byte for byte as release 1.0's
([runs/signoff_3.rst](runs/signoff_3.rst)). `make ci` passed on a clean
clone of commit 93ca241 in 32.9 minutes (run ci-7).

The ECO changes M8, V8 and M9 alone: it adds two M8 segments and two
corner vias of 12 cuts, 11.1 um2 of M8 in all. `make check-eco` compares
the two releases' DEF and GDS and finds the same netlist, cells, places,
pins, signal wires and cell layers, and sign-off's frozen check keeps every
layer below M8. Release 1.0 is still built from the same commit with
`make LAYOUT=1.0 flow-gds`, and its GDS comes out byte for byte as released
(sha1 a9e5bb7f...); release 1.0.1's GDS has sha1 e403f383....

**Release 1.0** is commit 0265b5e, signed off by run release-1
([runs/release_1.rst](runs/release_1.rst)).

Release 1.0.1 hands over the views that `make views` builds into
`build/flow/views/` (none is committed): the GDS with fill as sign-off
judged it, the LEF abstract, Liberty timing models at SS, FF and TT in
`func` mode and at SS and FF in `shift` mode, the final Verilog netlist,
SPEF at SS, TT and FF, the SDC of `func` and `shift` as the block was
closed, and the scan chain order. Release 1.0 handed over the same views
without the `shift` models. The integration guide is
[doc/integration.rst](doc/integration.rst).

The RTL is frozen (commit ce30a34, see the specification's RTL freeze) with
its outline, core 495.288 x 110.430 um and die 499.608 x 114.750 um. The
figures below come from signoff-3 on release 1.0.1 unless the run column
names another; release-2 measured them again. The ECO changes no cell and
no signal wire, so the timing figures equal those of route-4, signoff-2 and
release-1. See [runs/signoff_3.rst](runs/signoff_3.rst),
[runs/release_2.rst](runs/release_2.rst) and
[runs/route_4.rst](runs/route_4.rst).

| Target (specification) | Measured | Run |
|---|---|---|
| 1.4 GHz at SS, 5% OCV, 21 ps setup uncertainty | setup +14.5 ps (SS) | signoff-3 |
| Hold at FF, 8 ps uncertainty | +8.1 ps (FF); SRAM inputs +22.7 ps | signoff-3; route-4 flow's own extraction |
| Placed timing within 5% of the period | setup +12.4 ps after placement | route-4 (flow's placement report) |
| Sustained workload, 1.4 points a cycle at L = 2 | 1.742 (`test=workload`), goal check passes | signoff-3 |
| About 88,000 cells (planned) | 124,673 synthesized, 152,900 placed; planned size corrected in the specification | signoff-3 |
| Outline about 4.5:1, 62% starting utilization, frozen at RTL freeze | core 495.3 x 110.4 um (4.49:1), 62.0% at the floorplan, 69.8% routed in the flow's report, 70.3% in sign-off's placement check | route-4; signoff-2 |
| SLVT at most 25% of cells | 15.3% (23,387 of 152,900 cells) | signoff-2 (flow's design report) |
| Clock insertion at most 400 ps at SS, port registers within 30 ps of the mean | mean 365.7 ps, skew 29.1 ps, port registers within 5.8 ps | signoff-2; the same mean and skew in signoff-3 |
| Clock-pin slew at most 60 ps at TT | 37.7 ps | signoff-2 |
| Static IR drop at most 3% per rail | 1.47% VSS (10.3 mV), 1.40% VDD (9.82 mV), at 54.1 mW, the same before and after the ECO | signoff-3; release-1 |
| Signals on M1 to M7, supplies on M8 and M9 | router DRC 0, routing check passes; the ECO adds metal on M8, V8 and M9 alone | signoff-3; ring-eco-1 |
| DRC (no class beyond a stock block's) and LVS | DRC 0 in 3 draws on release 1.0.1 and 24 on release 1.0, 527 distinct windows of 600; LVS passes | signoff-3, drc-draws-3; release-1 and its draws ([runs/drc_windows.rst](runs/drc_windows.rst)) |
| Testbench, coverage, mutants | 12 runs pass; 100% of lines and branches; 30 of 30 and 20 of 20 mutants caught | signoff-3 |
| Gate-level simulation, equivalence, crossings | synthesized and final netlists pass every run; final netlist equal to the RTL; crossings all listed | signoff-3 |
| Scan chains, reset to known state (DR-9) | 16 chains shift cleanly; no control output or gated configuration register unknown after reset | signoff-3 (own checks) |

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
- Release 1.0.1: SIGNOFF PASS with the release bars in release-2, on a clean
  clone of the release commit, and SIGNOFF PASS recorded in signoff-3, with
  the ECO's frozen check and goals passing and every recorded figure equal
  to release 1.0's.
- The `VSS` ring's east corners: the macro grid's halo of the east
  coordinate SRAMs, which stand flush with the core's edge, covered the
  ring's corners, and the grid generator trimmed the ring's M8 sides back
  to their last via (floorplan document, *Power grid*). Stage
  `12_ring_eco` mends them in metal alone on release 1.0's database, and
  `make check-eco` (with its self-test in CI) shows that only M8, V8 and M9
  changed ([runs/ring_eco.rst](runs/ring_eco.rst)). The setting
  `macro_grid_halo_in_core` mends the cause for the next full layout and is
  off.
- Timing models of the `shift` mode at SS and FF: `make views` writes them
  in the session of their corner, from the closed shift constraints without
  the clock ports' drivers, and `make check-views` holds every port group to
  flat timing of the routed block in `shift` within 3.8 ps (views of
  release 1.0.1). Flat timing in `shift` moves the held scan enable onto the
  scan flops' SE pins, because OpenSTA passes no clock through a clock gate
  whose SE pin is held at 1, and fails if a register has no clock or a port
  group is untimed.
- Setup correlation of the flow and sign-off: the flow's final report reads
  +5.1 ps at SS and sign-off +14.5 ps because the router's extractor gives
  9.8% more wire capacitance than OpenRCX from the same rules; the flow's
  extraction commands in OpenROAD give sign-off's figure exactly. The
  post-route repair should trust sign-off's figure; no margin was changed
  ([runs/setup_correlation.rst](runs/setup_correlation.rst), floorplan
  document, *Timing margins*).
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

- DRC has not judged the two windows at the ring's new east corners
  (columns 49, rows 0 and 11 of the 50 by 12 grid), which hold 8.8 um of
  each new M8 side and both corner vias. The draws favour windows with
  signal wires, and these lie over the east SRAMs; the windows holding the
  rest of the new metal were judged by seeds 2 and 11 on release 1.0.1.
  Over both releases, 73 of the 600 windows have not been judged by any
  of 27 draws: 38 lie wholly over an SRAM, 34 partly over one, and 1 is
  clear of them ([runs/drc_windows.rst](runs/drc_windows.rst)).
- The SRAM figures (timing, power, drop) rest on typical-only views and are
  estimates.
- The ECO gives the ring its corners but no via to the `VSS` strap over the
  east stack (x = 494.758 um) where the new M8 crosses it; a grid built with
  `macro_grid_halo_in_core` would have both.
- The flow's extraction reads 9.8% more capacitance than sign-off's, so the
  post-route repair works to a figure about 9 ps below sign-off's. Hold at
  FF and the `shift` mode were not correlated.
- The views' make rules are remade by file dates, not by content, so a new
  checkout rebuilds them (about a minute).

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
beside synthesis and the whole flow to the GDS of both releases, the floorplan check and its self-test, the early sign-off
run on the placed design, the flow gate (setup, hold, router DRC, unrouted
nets, placement, supplies) and its self-test, the metal-only comparison of
the ring ECO and its self-test, and the equivalence check of
the routed netlist against the RTL, the scan shift simulation and the
four-state reset check, each of the project's own checks with its
self-test.

| Command | What it does |
|---|---|
| `make signoff` | the layout from the sources to the GDS, the project's own checks, the hand-off views and their checks, then the whole `signoff run` into `build/signoff/vfe/` (`RECORD=1` records it, `RELEASE=1` adds the release bars and compares with the record, so the two go in separate runs; `SIGNOFF_JOBS` sets its cores) |
| `make synth` | synthesis at the SS corner into `build/synth/` |
| `make flow-place`, `flow-route`, `flow-eco`, `flow-final`, `flow-gds` | the layout flow into `build/flow/`, a database after each stage, to release 1.0.1's ring ECO (`build/flow/eco/`); `LAYOUT=1.0` stops at release 1.0's finished layout (`build/flow/final.gds`) |
| `make check-eco`, `check-eco-selftest` | release 1.0.1's layout against release 1.0's: the same netlist, cells, pins and signal wires, with M8, V8 and M9 alone changed |
| `make views`, `check-views` | the hand-off views into `build/flow/views/` (Liberty of `func` at SS, FF and TT and of `shift` at SS and FF), and their checks |
| `make port-budgets` | the slack of each port group in flat timing of the views, for the integration guide |
| `make drc-windows DRC_RUNS=...` | the DRC windows that sign-off draws judged, added to the list of those judged before (`runs/drc_windows.csv`; `DRC_LIST` writes the new list) |
| `make bench` | every testbench run in Verilator |
| `make unit` | the unit testbenches |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |
| `make check-floorplan`, `check-flow` | the floorplan and scan rules, and the flow gate |
| `make scan-shift`, `reset-x` | the scan shift simulation and the four-state reset check |

A whole `make signoff` took 2 h 39 min with the command on four cores
(signoff-2), 2 h 9 min on six (release-1, with `make ci` beside it) and
1 h 57 min on eight (release-2, with signoff-3 and then `make ci` beside
it). Its longest check, the routing check, runs on one core for about an
hour and a half. The machine's memory in use peaked near 36 GB with other runs beside
it, so run one at a time. Build results go to `build/`,
which is never committed. A stage is redone
when the content of its inputs changes.
