# Brooklime-VFE

Brooklime-VFE is the dynamic voxelizer and voxel feature encoder of a lidar
perception accelerator. It takes four points a beat from the point
aggregation DMA, gives each point a voxel ID through a hash table, sorts and
accumulates the points of each voxel, and at the end of every sector encodes
each voxel into sixteen INT8 features, which the sparse-convolution backbone
reads by voxel ID. It is one flat ASAP7 hard macro (level and top module
`vfe`, no partitions) with 16 SRAMs, built for 1.4 GHz at the SS corner.

![Routed layout](runs/layout_routed.png)

The routed layout of release 1.2 (layout-1.2-5, drawn by `make
flow-picture-routed`), and its clock tree at the clock tree stage: the
trunk, the four taps and the clock gates (`make flow-picture-clock`):

![Clock tree](runs/clock_tree.png)

## Status

**Release 1.2** (commit bcb9e60) is the signed-off release. It mends the
configuration core's sector count, so that an update taken while many
sectors without points inside the grid queue behind a held buffer set loads
its encoder fields at the sector that it serves (specification,
*Configuration updates*; [runs/sector_count_1.rst](runs/sector_count_1.rst)).
Its record run signoff-1.2-1, a whole `make signoff RECORD=1` on a clean
clone of commit d1f34b2 beside the project, printed SIGNOFF PASS and wrote
the record that `runs/signoff.csv` holds
([runs/signoff_1_2_1.rst](runs/signoff_1_2_1.rst)). It rebuilt
layout-1.2-5 byte for byte, and the project's own checks passed. Commit
bcb9e60 adds only that record and documents to d1f34b2. The integration
guide ([doc/integration.rst](doc/integration.rst)) describes release 1.2,
and its section *Moving from release 1.1* gives what changed at the
interface.

Release 1.2 changes these things against release 1.1 (commit 2c65ab9):

- RTL: the core counts sectors modulo 32, and an assertion in the core
  checks in every RTL simulation that at most 20 sectors lie between the
  quantizer and the encoder start, the bound that the queues give. The
  configuration run of the top-level testbench queues 26 one-beat sectors
  behind a held buffer set and takes an update meanwhile; it failed on the
  RTL of release 1.1 and passes on release 1.2's at `LANES` = 1, 2 and 3.
  The configuration unit testbench and `tb/unit/run_cfg_bound.sh` test the
  count and its assertion.
- Layout ([runs/layout_1_2.rst](runs/layout_1_2.rst)): the signal pins
  stand where release 1.1 has them (`flow/pin_places.tcl`, generated from
  release 1.1's final DEF), the tree builder's skew bound is 45 ps, and the
  flow gate fails on any pin over Liberty's slew or load limits. The first
  layout of the new netlist, with the flow of release 1.1, had its largest
  `clk` insertion at 401.2 ps, nine hold buffers over the slew limit at SS,
  and pins moved by up to 46 um.
- Documents: the specification and the interface state the sector bound,
  the accumulator file's limit, the scene of the sustained workload, the
  drop rules, the backbone's response timing and request window, the clock
  ratio, the update's sector, the waits of a probe, `s_axis_tready` and
  `stat_busy`, and the reset crossings' reasons in `signoff/vfe.toml`. The
  encoder's rate at L = 3 is listed as not met (see *Open*).

At the interface, release 1.2 keeps release 1.1's outline, rings,
constraints and signal pins (all 560 pins compared in both LEFs and final
DEFs). `clk` arrives 4.5 ps later at SS and 4.9 ps later at FF (flat timing
of the views), within the 5 ps that a top balanced to release 1.1 allows.
`ring_clk` arrives 32.4 ps and 29.3 ps later, so a top balanced to release
1.1 must balance `ring_clk` again: against release 1.1's mean `scan_in[15]`
misses hold at FF by 5.9 ps. Eight `VDD` and nine `VSS` M9 straps moved by
up to 0.38 um with the SRAM columns, and three and two stand elsewhere. The
integration guide gives the port table against both means and the straps.

The workload draws 45.85 mW at TT (sign-off's power check, an estimate
whose SRAM figures are the specification's), against 45.74 mW in release
1.1, within the goal of at most 48.7 mW in `signoff/vfe.toml`.

Release 1.1 is built from its own commit: check out 2c65ab9 and run `make
signoff RELEASE=1` (run release-3, [runs/release_3.rst](runs/release_3.rst)).
Releases 1.0 and 1.0.1 are built from their own commits. Check out
cd76692 and run `make signoff RELEASE=1` for release 1.0.1 (run
release-2, [runs/release_2.rst](runs/release_2.rst)); its `make LAYOUT=1.0
flow-gds` rebuilds release 1.0's GDS byte for byte. Check out 0265b5e for
release 1.0 (run release-1). The scripts of release 1.0.1's ring ECO stand
in [eco/](eco/README.rst), outside the build and CI, and run at commit
cd76692.

A repeat of release-2 on a clean checkout of commit 512532a rebuilt both
GDS files byte for byte and gave the same figures, but ended SIGNOFF FAIL
after 2 h 48 min, because the timing audit of `func` at SS had not finished
within sign-off's time-out of 60 minutes. Release-2 had passed the same
audit in 43 minutes. From commit 1f6ebb9 on, `signoff/vfe.toml` sets
`patience = 4`, which gives every tool 240 minutes. Run reference-1, `make
signoff RELEASE=1` on a clean checkout of 1f6ebb9 with release 1.0.1's
layout, printed SIGNOFF PASS with the release bars and gave release-2's
figures again ([runs/reference_1.rst](runs/reference_1.rst)). The audits
of release 1.1 took up to 41 minutes.

The figures in the table below are release 1.2's, from the record run
signoff-1.2-1 unless the run column names another. The outline (core
495.288 x 110.430 um, die 499.608 x 114.750 um) has been frozen since
release 1.0. Release 1.1's figures stand in its records
([runs/signoff_1_1_2.rst](runs/signoff_1_1_2.rst),
[runs/release_3.rst](runs/release_3.rst)) and in the integration guide's
*Moving from release 1.1*, and release 1.0.1's in
[runs/signoff_3.rst](runs/signoff_3.rst) and
[runs/release_2.rst](runs/release_2.rst).

| Target (specification) | Measured | Run |
|---|---|---|
| 1.4 GHz at SS, 5% OCV, 21 ps setup uncertainty | setup +17.0 ps (SS) | signoff-1.2-1 |
| Hold at FF, 8 ps uncertainty | +6.0 ps (FF); SRAM inputs +20.9 ps | signoff-1.2-1; layout-1.2-5 (flow's report) |
| Placed timing within 5% of the period | setup +22.0 ps after placement | layout-1.2-5 (flow's placement report) |
| Sustained workload, 1.4 points a cycle at L = 2 | 1.742 (`test=workload`), goal check passes | signoff-1.2-1 |
| Encoder 8/L cycles a voxel, L from 1 to 3 | 8, 4 and 3 cycles at L = 1, 2 and 3; not met at L = 3 (see *Open*) | specification, *Throughput* |
| Power on the workload at most 48.7 mW | 45.85 mW, goal check passes (estimate, see below) | signoff-1.2-1 |
| About 88,000 cells (planned) | 125,553 synthesized, 151,219 placed; planned size corrected in the specification | signoff-1.2-1 |
| Outline about 4.5:1, 62% starting utilization, frozen at RTL freeze | core 495.3 x 110.4 um (4.49:1), 62.2% at the floorplan, 68.9% routed in the flow's report, 69.4% in sign-off's placement check | layout-1.2-5; signoff-1.2-1 |
| SLVT at most 25% of cells | 16.4% (24,752 of 151,219 cells) | layout-1.2-5 (flow's design report) |
| Clock insertion at most 400 ps at SS, port registers within 30 ps of the mean | mean 347.9 ps, largest 378.0 ps, skew 60.0 ps, port registers within 27.3 ps | signoff-1.2-1; largest from layout-1.2-5's flow report |
| Clock-pin slew at most 60 ps at TT | 49.0 ps | signoff-1.2-1 |
| Static IR drop at most 3% per rail | 1.48% VSS (10.3 mV), 1.41% VDD (9.9 mV), at 45.85 mW | signoff-1.2-1 |
| Signals on M1 to M7, supplies on M8 and M9 | router DRC 0, routing check passes | signoff-1.2-1 |
| DRC (no class beyond a stock block's) and LVS | no marker beyond the stock classes in the default draw; LVS passes | signoff-1.2-1 |
| Testbench, coverage, mutants | 12 runs pass; 100% of lines (1,813) and branches (761); 30 of 30 and 20 of 20 mutants caught | signoff-1.2-1 |
| Gate-level simulation, equivalence, crossings | synthesized and final netlists pass every run; final netlist equal to the RTL; crossings all listed | signoff-1.2-1 |
| Scan chains, reset to known state (DR-9) | 16 chains shift cleanly; no control output or gated configuration register unknown after reset | signoff-1.2-1 (own checks) |

### Closed

- Release 1.2: SIGNOFF PASS recorded in signoff-1.2-1 on a clean clone, at
  every target of the table above but the encoder rate at L = 3, with the
  final netlist equal to the mended RTL. The sector count, its bound and
  assertion, the tests that failed on release 1.1's RTL, and the layout
  with release 1.1's pins, as listed above.
- Release 1.1: SIGNOFF PASS with the release bars in release-3, on a clean
  clone of the release commit, and SIGNOFF PASS recorded in signoff-1.1-2,
  with the power goal met (45.74 mW, at most 48.7) and every target of
  release 1.0.1 held but the insertion rule, whose change its integration
  guide stated. Register gating, the designed clock tree, the repair on
  sign-off's extraction and the grid built whole
  ([runs/layout_1_1.rst](runs/layout_1_1.rst)), with the power table of
  releases 1.0.1 and 1.1 ([runs/power_table_2.rst](runs/power_table_2.rst))
  and review rows PR-1 to PR-5.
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
  `build/flow/views/`, and `make signoff` builds and checks them too. On
  layout-1.2-5 the LEF equals the database, the SPEF is sign-off's
  extraction, and each Liberty model agrees with flat timing of the routed
  block within 0.7 ps at SS and FF, when the top derates the model's delay
  arcs by the same 5%. The integration guide is in
  [doc/integration.rst](doc/integration.rst). Its port budget table gives
  layout-1.2-5's flat timing of the views under the closed constraints, as
  `make port-budgets` prints it (least setup slack 24.1 ps at SS on
  `bb_rsp_ready`, least hold slack 15.4 ps at FF on the point stream).

### Open

- The encoder's rate at L = 3 is not met. It computes 2L = 6 of a voxel's
  16 outputs a cycle, so it needs 3 cycles a voxel against the 8/L = 2.67
  that the requirements give, 12.5% more time a voxel (11% less rate).
  The specification (*Throughput*, *Encoder*) lists the miss and keeps
  ceil(8/L) as the design's figure. L = 1 and 2 are met.
- `ring_clk` arrives 32.4 ps later at SS and 29.3 ps later at FF than in
  release 1.1 (flat timing of the views), beyond the 5 ps that a top
  balanced to release 1.1 allows. Against release 1.1's mean
  `scan_in[15]` misses hold at FF by 5.9 ps and the ring inputs keep
  4.6 ps, so such a top must balance `ring_clk` again. The builder's own
  estimate of the ring tree was already later, and the cause was not
  traced ([runs/layout_1_2.rst](runs/layout_1_2.rst)). `clk` is within
  5 ps.
- No release run: `make signoff RELEASE=1`, whose bars compare a run with
  the record, was not run on release 1.2, only the record run. `make ci`
  passed on clean clones of bcb9e60 (run ci-11) and 88dcfa3 (run ci-12)
  and rebuilt the same DEF and GDS.
- Hold at FF is +6.0 ps at sign-off, just above the 5 ps register margin
  of *Timing margins*, and the port registers of `clk` stand within
  27.4 ps of its mean at SS against a limit of 30 ps (layout-1.2-5's flow
  report).
- DRC judged only the default draw on release 1.2's layout, so most of
  the die's windows are unjudged on it. On release 1.0.1, 73 of the 600
  windows were not judged in 27 draws
  ([runs/drc_windows.rst](runs/drc_windows.rst)).
- The specification states the accumulator file's limit (one new entry a
  cycle) and that scenes whose ground voxels scatter give less than the
  workload's scene, without figures: no project run builds a stream that
  visits a new voxel with every point or such a scene.
- `make ci` took 44.4 minutes in ci-12 and 46.7 in ci-11 (32.3 in ci-10
  on release 1.1), above the 30 minutes that CI aims at. Sign-off's
  function checks on four cores took all of it beside the flow: in ci-11
  the bench's build alone took about 25 minutes.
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
| [eco/](eco/README.rst) | ECO scripts of earlier layouts, outside the build and CI, with the commit at which each runs |
| [tools/README.rst](tools/README.rst) | the synthesis, place-and-route, simulation and equivalence tools, their versions and the steps they run |

## Building

You need the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`), the
team's tools listed in [tools/README.rst](tools/README.rst), Verilator,
Yosys, OpenROAD, KLayout and Python 3. Sign-off needs the `signoff` command,
which is a required tool: only its verdict SIGNOFF PASS counts as signed off.

The test command is `make ci`. It runs lint, the unit testbenches (the
valid-bit and written-back flag benches, the core reset sweep and the
configuration core's broken-bound case among them), sign-off's lock, design,
bench, coverage and mutants checks on four cores beside synthesis and the
whole flow to the GDS, the floorplan check and its self-test, the early
sign-off run on the placed design, the flow gate (setup, hold, router DRC,
unrouted nets, placement, supplies) and its self-test, and the equivalence
check of the routed netlist against the RTL, the scan shift simulation and
the four-state reset check, each of the project's own checks with its
self-test.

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
(release-2), and a repeat of release-2 stopped at the time-out after 2 h 48
min. Reference-1's sign-off run took 1 h 32 min on eight cores once its
layout was built. Release 1.1's record run and release run (signoff-1.1-2
and release-3) each took 1 h 46 min on eight cores from a clean clone, with
audits of 35.6 to 41.2 minutes. Release 1.2's record run (signoff-1.2-1)
took 2 h 33 min on eight cores, with audits of 60.3 and 56.7 minutes, while
other runs shared the machine in its first hour. In release-2 the longest
tools were the timing audits of `func` and `shift` at SS (43 and 40 minutes,
one core each), the gate-level simulation build for the activity (28
minutes) and flat timing at FF (23 minutes), and the routing check finished
last, 92 minutes in (`make signoff-times`). The machine's memory in use
peaked near 36 GB, and a second sign-off run beside it was stopped by the
kernel for want of memory, so run one at a time. Build results go to
`build/`, which is never committed. A stage is redone when the content of
its inputs changes.
