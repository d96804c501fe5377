# Brooklime-VFE

Brooklime-VFE is the dynamic voxelizer and voxel feature encoder of a lidar
perception accelerator. It takes four points a beat from the point
aggregation DMA, gives each point a voxel ID through a hash table, sorts and
accumulates the points of each voxel, and at the end of every sector encodes
each voxel into sixteen INT8 features, which the sparse-convolution backbone
reads by voxel ID. It is one flat ASAP7 hard macro (level and top module
`vfe`, no partitions) with 16 SRAMs, built for 1.4 GHz at the SS corner.

![Routed layout](runs/layout_routed.png)

The routed layout of release 1.1 (layout-1.1-2, drawn by `make
flow-picture-routed`), and its clock tree at the clock tree stage: the
trunk, the four taps and the clock gates (`make flow-picture-clock`):

![Clock tree](runs/clock_tree.png)

## Status

**Release 1.0.1** (commit cd76692) is the signed-off release. Run
release-2, a whole `make signoff RELEASE=1` on a clean clone of that commit,
printed SIGNOFF PASS with the release bars
([runs/release_2.rst](runs/release_2.rst)). It is release 1.0 (commit
0265b5e, run release-1) with its `VSS` ring closed by a metal-only ECO and
with Liberty models of the `shift` mode. Both are built from their own
commits: check out cd76692 and run `make signoff RELEASE=1` for release
1.0.1 (its `make LAYOUT=1.0 flow-gds` rebuilds release 1.0's GDS byte for
byte), or check out 0265b5e for release 1.0. The integration guide
([doc/integration.rst](doc/integration.rst)) describes release 1.0.1 and,
in *Changes in release 1.1*, how release 1.1 differs at its interface.

A repeat of release-2 on a clean checkout of commit 512532a, beside the
project, rebuilt both GDS files byte for byte and gave the same figures, but
ended SIGNOFF FAIL after 2 h 48 min: the timing audit of `func` at SS had
not finished within sign-off's time-out of 60 minutes, so `clocks`, `sdc`,
`constrained` and `exceptions` failed, and `record` missed their figures.
Release-2 had passed the same audit in 43 minutes. From commit 1f6ebb9 on,
`signoff/vfe.toml` sets `patience = 4`, which gives every tool 240
minutes. Run reference-1, `make signoff RELEASE=1` on a clean checkout of
1f6ebb9 beside the project with release 1.0.1's layout, printed SIGNOFF
PASS with the release bars (30 checks, the lock compared, record 17 of 17)
and gave release-2's figures again; its audit took 40 minutes
([runs/reference_1.rst](runs/reference_1.rst)).

**Release 1.1** is this commit, and it is **not signed off yet**: its
record run passed, and its release run is still to be made. Run
signoff-1.1-2, `make signoff RECORD=1` on a clean clone of commit 4920b87
beside the project, rebuilt layout-1.1-2 byte for byte, passed the
project's own checks and printed SIGNOFF PASS, and wrote the record that
`runs/signoff.csv` now holds ([runs/signoff_1_1_2.rst](runs/signoff_1_1_2.rst)).
This commit adds only that record and documents to commit 4920b87.
Release 1.1 draws 10% less power on the workload than release 1.0.1 (at
most 48.7 mW, a goal in `signoff/vfe.toml`) with every other target held.
Its layout, layout-1.1-2 (the flow of commit
da65853, which later commits keep unchanged;
[runs/layout_1_1.rst](runs/layout_1_1.rst)), changes four things:

- Register gating (specification, *Register gating*): 92 new clock gates
  put 2,376 registers that hold their value in most cycles (the hash
  unit's valid bits, the accumulator file's written-back flags, entry
  tags, fill targets, request queue and buffer tags) behind gates, with new
  unit testbenches beside the locked ones. The RTL freeze was lifted for
  this alone.
- A designed clock tree (floorplan document, *Clock tree*): a trunk on
  M6 and M7 with a non-default rule from the west pin to four taps, clock
  gates placed at the middle of their registers, and leaf buffers sized for
  their load ([runs/clock_tree_1.rst](runs/clock_tree_1.rst)).
- The post-route repair and the flow's reports time the layout on the
  extraction that gives sign-off's figure
  ([runs/repair_extraction_1.rst](runs/repair_extraction_1.rst)).
- The power grid is built whole from its stage, with both rings closed
  (setting `macro_grid_halo_in_core`), so the ring ECO stage and its frozen
  table stay with release 1.0.1's commit.

Sign-off's power check on layout-1.1-2 gave 45.74 mW against 54.13 mW for
release 1.0.1 (runs power-table-1 and power-table-2, `make power-table`):

| Group (mW, TT, `func`, workload) | Release 1.0.1 | layout-1.1-2 |
|---|---|---|
| Clock tree of `clk` | 10.29 (2,782 buffers) | 5.29 (2,425) |
| Clock tree of `ring_clk` | 0.28 | 0.23 |
| Clock gates | 0.45 (255) | 0.79 (347) |
| Registers behind a gate | 7.07 (30,153) | 7.16 (32,529) |
| Registers on a free-running clock | 6.52 (3,765) | 2.69 (1,389) |
| Logic and repair buffers | 5.84 | 5.90 |
| SRAMs, Liberty models | 5.29 | 5.29 |
| SRAMs, the specification's estimates | 18.40 | 18.40 |
| Total | 54.13 | 45.74 |

Sign-off's slack check on layout-1.1-2 passes in both modes at SS, TT and
FF, with +17.2 ps of setup at SS and +5.2 ps of hold at FF, and the flow's
final report reads +17.2 and +5.3 ps, so the flow and sign-off agree
within 1 ps. The mean insertion of `clk` moved by
more than the 5 ps that a chip balanced to release 1.0.1 allows: it is
18.6 ps earlier at SS and 23.2 ps earlier at FF, while `ring_clk` stays
within 2.5 ps. Release 1.1 therefore changes the interface, and the
integration guide gives the port slack against both means (every port
keeps positive slack against release 1.0.1's mean). `make ci` passed on a
clean clone of commit 10b5d7f in 28.6 minutes and rebuilt layout-1.1-2 byte
for byte (run ci-9); the commits after it change only documents and
records. A whole `make signoff` in the build of layout-1.1-2 (run
signoff-1.1-1, not a clean checkout) passed 28 checks, the power goal,
DRC, LVS, drop, clocks and routing among them, and the project's own
checks, and failed only the record check, whose committed figures are
release 1.0.1's ([runs/signoff_1_1_1.rst](runs/signoff_1_1_1.rst)). Release
1.1's record run and release run, each on a clean checkout, have not been
made.

The figures in the table below are release 1.0.1's, from signoff-3 unless
the run column names another; release-2 measured them again. The RTL of
release 1.0.1 was frozen at commit ce30a34 with its outline, core
495.288 x 110.430 um and die 499.608 x 114.750 um, which release 1.1 keeps.
See [runs/signoff_3.rst](runs/signoff_3.rst),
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
  to their last via (floorplan document, *Power grid*). Release 1.0.1
  mended them in metal alone ([runs/ring_eco.rst](runs/ring_eco.rst)), and
  release 1.1 builds the grid whole from its stage with
  `macro_grid_halo_in_core`, with the vias to the strap over the east stack
  that the ECO left out ([runs/repair_extraction_1.rst](runs/repair_extraction_1.rst)).
- Timing models of the `shift` mode at SS and FF: `make views` writes them
  in the session of their corner, from the closed shift constraints without
  the clock ports' drivers, and `make check-views` holds every port group to
  flat timing of the routed block in `shift` within 3.8 ps (views of
  release 1.0.1). Flat timing in `shift` moves the held scan enable onto the
  scan flops' SE pins, because OpenSTA passes no clock through a clock gate
  whose SE pin is held at 1, and fails if a register has no clock or a port
  group is untimed.
- Setup correlation of the flow and sign-off: the router's extractor gave
  9.8% more wire capacitance than OpenRCX, so the flow read +5.1 ps where
  sign-off read +14.5 ps ([runs/setup_correlation.rst](runs/setup_correlation.rst)).
  The post-route repair and the flow's reports now extract in OpenROAD,
  whose SPEF equals sign-off's, and read +14.47 ps on release 1.0.1's
  layout, with hold and the `shift` mode within 0.4 ps
  ([runs/repair_extraction_1.rst](runs/repair_extraction_1.rst)).
- The power table (`make power-table`, with its self-test): sign-off's
  power check grouped by class, unit and clock gate, totalled to
  sign-off's figure ([runs/power_table_1.rst](runs/power_table_1.rst)).
  The floorplan document's *Power* section plans release 1.1 from it.
- The sign-off time-out: `patience = 4` from commit 1f6ebb9, and `make
  signoff-times` gives each tool's and check's time of a run.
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

- Release 1.1 is not signed off until its release run (`make signoff
  RELEASE=1` on a clean clone of this commit) prints SIGNOFF PASS. DRC
  judged only the default draw of 120 windows on its layout.
- The mean insertion of `clk` in release 1.1 is 18.6 ps earlier at SS and
  23.2 ps earlier at FF than release 1.0.1's, beyond the 5 ps that a chip
  balanced to release 1.0.1 allows. Removing the trunk's middle buffer
  moved it by more than that buffer's delay, because the tree builder
  rebalanced below the taps, and its skew rose to 61.9 ps at SS. No change
  to the trunk alone brings both corners within 5 ps, since the tree below
  the taps slows about 1.65 times from FF to SS against 1.42 times for
  release 1.0.1's. The interface change is stated in the integration guide.
- Release 1.1's tree was tuned on release 1.0.1's placement and moved by 27
  to 35 ps on the gated netlist (layout-1.1-1), so its insertion is not yet
  set by the trunk alone.
- Release 1.1's flow gate reads 5.3 ps of hold at FF on layout-1.1-2, just
  above the 5 ps register margin, with a skew of 45.5 ps at FF.
- DRC has not judged 73 of the 600 windows of release 1.0.1 in 27 draws,
  among them the two at the ring's new east corners
  ([runs/drc_windows.rst](runs/drc_windows.rst)).
- The SRAM figures (timing, power, drop) rest on typical-only views and are
  estimates.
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
| [doc/floorplan.rst](doc/floorplan.rst) | outline, regions, macros, pins, power grid, clock tree, margins, power, budgets |
| [doc/integration.rst](doc/integration.rst) | placing the block in the chip: outline, pins, supply, clocks, resets, budgets, scan, views |
| [doc/design_review.rst](doc/design_review.rst) | review findings DR-1 to DR-20, PR-1 to PR-5 and RG-1 to RG-6 with fixes and tests |
| [runs/](runs/) | table of runs (runs.csv) and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, place-and-route, simulation and equivalence tools, their versions and the steps they run |

## Building

You need the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`), the
team's tools listed in [tools/README.rst](tools/README.rst), Verilator,
Yosys, OpenROAD, KLayout and Python 3. Sign-off needs the `signoff` command,
which is a required tool: only its verdict SIGNOFF PASS counts as signed off.

The test command is `make ci`. It runs lint, the unit testbenches (the
valid-bit and written-back flag benches and the core reset sweep among
them), sign-off's lock, design, bench, coverage and mutants checks on four
cores beside synthesis and the whole flow to the GDS, the floorplan check
and its self-test, the early sign-off run on the placed design, the flow
gate (setup, hold, router DRC, unrouted nets, placement, supplies) and its
self-test, and the equivalence check of the routed netlist against the
RTL, the scan shift simulation and the four-state reset check, each of the
project's own checks with its self-test.

| Command | What it does |
|---|---|
| `make signoff` | the layout from the sources to the GDS, the project's own checks, the hand-off views and their checks, then the whole `signoff run` into `build/signoff/vfe/` (`RECORD=1` records it, `RELEASE=1` adds the release bars and compares with the record, so the two go in separate runs; `SIGNOFF_JOBS` sets its cores) |
| `make synth` | synthesis at the SS corner into `build/synth/` |
| `make flow-place`, `flow-route`, `flow-eco`, `flow-final`, `flow-gds` | the layout flow into `build/flow/`, a database after each stage, to the finished layout (`final.def`, `final.v`, `final.spef`, `final.gds`) |
| `make flow-picture-clock`, `flow-clock-power` | the picture of the clock tree (`runs/clock_tree.png`) and its power at the tree stage under the workload's activity |
| `make power-table`, `power-table-selftest` | sign-off's power check grouped by class, unit and clock gate (`POWER_RUN` names the run's folder), and its self-test |
| `make power-flow`, `power-flow-compare` | the flow's quick power figure of a database under a sign-off run's activity, and its comparison with the table |
| `make signoff-times` | each tool's and check's time in a sign-off run (`SIGNOFF_RUN`) |
| `make views`, `check-views` | the hand-off views into `build/flow/views/` (Liberty of `func` at SS, FF and TT and of `shift` at SS and FF), and their checks |
| `make port-budgets` | the slack of each port group in flat timing of the views, for the integration guide |
| `make drc-windows DRC_RUNS=...` | the DRC windows that sign-off draws judged, added to the list of those judged before (`runs/drc_windows.csv`; `DRC_LIST` writes the new list) |
| `make bench` | every testbench run in Verilator |
| `make unit` | the unit testbenches |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |
| `make check-floorplan`, `check-flow` | the floorplan and scan rules, and the flow gate |
| `make scan-shift`, `reset-x` | the scan shift simulation and the four-state reset check |

A whole `make signoff` took 2 h 39 min with the command on four cores
(signoff-2), 2 h 9 min on six (release-1) and 1 h 57 min on eight
(release-2), and a repeat of release-2 stopped at the time-out after 2 h
48 min. Reference-1's sign-off run took 1 h 32 min on eight cores once
its layout was built. In release-2 the longest tools were the timing
audits of `func` and `shift` at SS (43 and 40 minutes, one core each), the
gate-level simulation build for the activity (28 minutes) and flat timing
at FF (23 minutes), and the routing check finished last, 92 minutes in
(`make signoff-times`). The machine's memory in use peaked near 36 GB, and a
second sign-off run beside it was stopped by the kernel for want of
memory, so run one at a time. Build results go to `build/`,
which is never committed. A stage is redone
when the content of its inputs changes.
