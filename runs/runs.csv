run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-1,2026-12-23,74ecbab,synthesis,-24,,,,,19311,121087,"LANES=2; slack by the synthesis estimate; SRAMs add 13845 um2; RTL partly uncommitted"
synth-1-lanes1,2026-12-23,74ecbab,synthesis,3,,,,,12807,77308,"LANES=1 trial for sizing; slack by the synthesis estimate; SRAMs add 13845 um2"
synth-2,2026-12-23,481af4e,synthesis,-25,,,,,19877,125933,"LANES=2 kept (LANES=1 cannot reach 1.4 points a cycle); slack by the synthesis estimate"
route-1a,2026-12-23,6db1206,detailed route,+3.0,0,+3.0,0,1017,,,"M8 straps 0.04 um off centre; V8 cut and M8 spacing in the grid; flow's own extraction"
route-1b,2026-12-23,481af4e,GDS,+2.3,0,+0.8,0,0,23413,145819,"flow's own extraction; sign-off: slack, electrical and clocks pass (setup +9.4 ps SS, hold +1.1 ps FF), power 53.6 mW, drop 8.0% VDD and 7.3% VSS fail"
route-1c,2026-12-24,481af4e,GDS,+2.9,0,+2.5,0,0,23829,148275,"end straps on every column; flow's own extraction; sign-off: slack and clocks pass (setup +8.1 ps SS, hold +2.8 ps FF), electrical fails on 11 scan-enable pins over slew, drop 1.4% VDD and 2.5% VSS pass, power 53.4 mW"
route-1d,2026-12-24,ce30a34,GDS,+3.9,0,+2.9,0,0,23406,146847,"scan-enable slew repaired at global route; flow's own extraction; sign-off: drop 2.1% VDD and 1.6% VSS pass, power 52.3 mW, slack, electrical and clocks pass (setup +9.5 ps SS, hold +1.5 ps FF)"
ci-1,2026-12-24,080ef08,GDS,+3.9,0,+2.9,0,0,,124673,"make ci on a clean clone, 32 min, passed; flow's own extraction; cells are synthesized cells"
route-2,2026-12-24,56235cc,GDS,+4.4,0,+1.4,0,0,23813,148914,"grid stacks capped at five cut columns for rule M7.W.2; RTL of ce30a34, frozen outline; flow's own extraction; cells by the design report"
signoff-1,2026-12-24,6137a0e,sign-off,+14.5,0,+0.8,0,7647,23813,148914,"whole run, both modes, SS/TT/FF, 142 min on 4 cores; 27 checks pass; DRC fails on rule M5.W.3 (grid stack pads); power 54.2 mW, drop 1.37%; layout of route-2"
route-3,2026-12-24,8015c70,GDS,+12.4,0,+1.2,0,0,23824,148993,"grid stacks capped at four cut columns for rules M5.W.3 and M7.W.2; flow's own extraction; sign-off partial: DRC 0 in two draws of 120 windows, slack (setup +23.3 ps SS, hold +0.4 ps FF), electrical, routing, LVS, power 54.3 mW and drop 1.44% pass"
ci-2,2026-12-24,1906a8f,GDS,+12.4,0,+1.2,0,0,,124673,"make ci on a clean clone, 27.9 min, passed, with coverage and mutants beside the flow; flow's own extraction; cells are synthesized cells"
route-4,2026-12-24,ed620ee,GDS,+5.1,0,+8.1,0,0,24015,152900,"post-route repair stage and 15 ps SRAM hold margin; flow's own extraction; sign-off partial: slack (setup +14.5 ps SS, hold +8.1 ps FF), electrical, routing, LVS and DRC (one draw of 120 windows) pass"
ci-3,2026-12-24,7c48a0e,GDS,+5.1,0,+8.1,0,0,,124673,"make ci on a clean clone, 32.9 min, passed, with sign-off partial runs beside it; flow's own extraction; cells are synthesized cells"
mutants-1,2026-12-24,3feceaa,sign-off,,,,,,,,"bench and mutants only, 4 cores: 12 runs pass, 30 of 30 and 20 of 20 mutants caught (29 and 18 in signoff-1); bank read sector in test=collide"
signoff-2,2026-12-24,294994a,sign-off,+14.5,0,+8.1,0,0,24015,152900,"make signoff RECORD=1 on a clean clone, 2 h 39 min: SIGNOFF PASS, 28 checks pass; flow rebuilt byte for byte equal to route-4; power 54.13 mW, drop 1.47%; DRC seeds 2 to 6 on the same GDS pass, 376 distinct windows in six draws"
func-6,2026-12-24,4bcc237,sign-off,,,,,,,,"lock, design, bench, coverage, mutants and gatesim only, on route-4's netlists: all pass; 100% lines and branches; 30 of 30 and 20 of 20 mutants; 1.742 points a cycle"
ci-4,2026-12-24,250a5cb,GDS,+5.1,0,+8.1,0,0,,124673,"make ci on a clean clone, 39.9 min beside the release sign-off run, passed; flow's own extraction; cells are synthesized cells"
release-1,2026-12-25,0265b5e,sign-off,+14.5,0,+8.1,0,0,24015,152900,"make signoff RELEASE=1 SIGNOFF_JOBS=6 on a clean clone, 2 h 9 min: SIGNOFF PASS with the release bars, 29 checks pass; GDS byte for byte equal to route-4; views built and checked; record equal to signoff-2 in all 17 figures"
ci-5,2026-12-25,0265b5e,GDS,+5.1,0,+8.1,0,0,,124673,"make ci on a clean clone, 36.0 min beside release-1, passed; flow's own extraction; cells are synthesized cells"
drc-draws-2,2026-12-25,0265b5e,sign-off,,,,,0,,,"--only drc on release-1's GDS, seeds 2 to 21 and 30 to 32, each drc check passes with 0 judged markers; with release-1's default draw 527 distinct windows of 600 (runs/drc_windows.csv)"
ci-6,2026-12-25,f14900e,GDS,+5.1,0,+8.1,0,0,,124673,"make ci on a clean clone, 29.4 min alone, passed; flow's own extraction; cells are synthesized cells"
setup-correlation-1,2026-12-25,642165f,timing,,,,,,,,"setup at SS in func on release-1's layout (route-4): +5.1 ps on the router's extraction, +14.5 ps in OpenSTA on sign-off's SPEF; the router's extraction has 9.8% more capacitance and accounts for the 9.4 ps; on 26 endpoints sign-off reads -2.0 to +11.1 ps more; the flow's extraction commands in OpenROAD give sign-off's figure exactly"
ring-eco-1,2026-12-25,07c5db5,ECO,,,,,,,,"stage 12_ring_eco on release 1.0's 11_finish.odb: VSS ring M8 sides extended from x 484.560 to 498.448 um, two corner vias; netlist equal; make check-eco passes (only M8, V8, M9 differ: +11.1 um2 M8, +24 V8 cuts) and its self-test fails both spoiled layouts; sign-off frozen check 24 of 24; release 1.0's GDS rebuilt byte for byte with the new power grid setting off"
ci-7,2026-12-25,93ca241,GDS,+5.1,0,+8.1,0,0,,124673,"make ci on a clean clone, 32.9 min, passed, with the ECO's comparison and its self-test; flow's own extraction; cells are synthesized cells"
drc-draws-3,2026-12-25,93ca241,sign-off,,,,,0,,,"--only drc on release 1.0.1's GDS, seeds 2 and 11, each drc check passes with 0 judged markers; same windows as on release 1.0; windows (48,11) and (48,0) hold the west part of the new M8; (49,0) and (49,11) not judged by any draw"
signoff-3,2026-12-25,93ca241,sign-off,+14.5,0,+8.1,0,0,24015,152900,"make signoff RECORD=1 SIGNOFF_JOBS=8 on a clean clone (release 1.0.1), 1 h 59 min: SIGNOFF PASS, 28 checks pass, lock N/A outside the project folder; frozen 24 of 24, goals 8 of 8; drop 1.47% VSS, 1.40% VDD as before the ECO; record unchanged"
ci-8,2026-12-25,60bad31,GDS,+5.1,0,+8.1,0,0,,124673,"make ci on a clean clone, 33.4 min beside release-2, passed; flow's own extraction; cells are synthesized cells"
release-2,2026-12-25,cd76692,sign-off,+14.5,0,+8.1,0,0,24015,152900,"release 1.0.1: make signoff RELEASE=1 SIGNOFF_JOBS=8 on a clean clone beside the project, 1 h 57 min: SIGNOFF PASS with the release bars, 30 checks pass (lock, frozen 24 of 24, goals 8 of 8, record 17 of 17); release 1.0 GDS byte for byte, 1.0.1 GDS sha1 e403f383; views built and checked with the shift models"
repair-extraction-1,2026-12-25,0f475dd,finish,+14.5,0,+8.1,,0,24015,152900,"finish stage on release 1.0.1's repaired database with OpenROAD's extraction: final.spef equals signoff-3's SPEF; setup +14.472 ps at SS against sign-off's +14.502, hold +8.093 at FF against +8.090; the repair on 1.0.1's routed database added 3930 hold buffers, 229.21 um2 (release 3929, 229.17 um2)"
repair-extraction-1-flow,2026-12-25,99229a3,GDS,+14.2,0,+8.1,0,0,24015,152901,"make flow-final flow-reports check-flow check-floorplan at FLOW_THREADS=4 from the floorplan on the 1.0.1 netlist, macro_grid_halo_in_core on: 15 min, every check passes; setup +14.2 in check-flow, +14.5 in the finish stage; repair 3930 hold buffers; both rings whole, VSS strap at x 494.758 joined to the ring; views built and checked; sign-off not run"
clock-tree-1,2026-12-25,6119e5f,final DEF,+10.9,0,+8.2,0,0,23710,155360,"designed clock tree, make flow-final flow-reports at FLOW_THREADS=4; flow's own extraction; clk mean insertion 376.7 ps SS (+14.7 on release 1.0.1), ring_clk 217.7 ps FF (-15.7); clock network 8.23 mW by the tree stage's estimate"
clock-tree-2,2026-12-25,b3e1c1f,final DEF,+5.0,0,+8.2,0,0,23441,151332,"trunk repeater and second middle buffer, ring_clk on release 1.0.1's cells behind three LVT buffers; FLOW_THREADS=4; clk mean 364.9 ps SS (+2.9), 244.4 ps FF (-10.2, misses the 5 ps rule); ring_clk 336.5 and 230.6 ps; clock network 8.30 mW by the tree stage's estimate against 11.38; sign-off not run"
power-table-1,2026-12-25,1256c2e,sign-off,,,,,,,,"make power-table on release-2's sign-off output (release 1.0.1): 54.134 mW, every class and sign-off figure reconciled within 0.0001 mW; clock tree of clk 10.29 mW, free-running registers 6.52 mW (3757)"
layout-1.1-1,2026-12-25,a9edc22,final DEF,+6.3,0,+8.3,0,0,23686,153384,"gated RTL, clock-tree-2's tree, repair on OpenROAD's extraction, grid whole; FLOW_THREADS=8; flow-reports FAIL: clk insertion 406.5 ps at SS (limit 400); clk mean 388.9 SS, 261.7 FF; ring_clk 368.0 SS"
layout-1.1-2,2026-12-25,da65853,final DEF,+17.2,0,+5.3,0,0,23515,150750,"trunk middle buffer and two ring lead buffers dropped; FLOW_THREADS=8; every flow check, equiv-final, scan-shift, reset-x and the views' checks pass; clk mean 343.4 SS (-18.6), 231.4 FF (-23.2), skew 61.9; ring_clk 330.8 / 233.9; sign-off not run whole"
power-table-2,2026-12-25,da65853,sign-off,,,,,,,,"signoff run --only power,goals on layout-1.1-2 and make power-table: 45.737 mW (goal 48.7); clock tree of clk 5.29 mW, free-running registers 2.69 mW (1381); goals check failed for want of the other runs' figures"
reference-1-try1,2026-12-25,1f6ebb9,sign-off,,,,,,,,"make signoff RELEASE=1 SIGNOFF_JOBS=8 on a clean clone beside the project (release 1.0.1): layout built, own checks and 24 sign-off checks passed, then the sign-off process was killed for want of memory after 1 h 22 min when a second sign-off run was started beside it by mistake"
reference-1,2026-12-25,1f6ebb9,sign-off,+14.5,0,+8.1,0,0,24015,152900,"patience = 4: make signoff RELEASE=1 SIGNOFF_JOBS=8 again in the same clean clone, layout reused by its stamps; sign-off 1 h 32 min, SIGNOFF PASS with the release bars, 30 checks (lock 3 of 3, frozen 24 of 24, record 17 of 17); timing audit of func at SS 40.3 min"
slack-1.1-2,2026-12-25,da65853,sign-off,+17.2,0,+5.2,,,23515,150750,"signoff run --only slack on layout-1.1-2: 36 of 36 pass; setup +17.217 ps at SS against the flow's +17.2, hold +5.238 ps at FF against +5.3"
ci-9,2026-12-25,10b5d7f,GDS,+17.2,0,+5.3,0,0,23515,125223,"make ci on a clean clone beside the project, 28.6 min, passed (lock, design, bench, coverage, mutants, the new unit benches, flow gate, equivalence, scan shift, reset check); final DEF and GDS byte for byte those of layout-1.1-2 (sha256 ef0322b8..., 8f985660...); cells are synthesized cells"
signoff-1.1-1,2026-12-25,da65853,sign-off,+17.2,0,+5.2,0,0,23515,150750,"make signoff SIGNOFF_JOBS=6 in the build of layout-1.1-2 (not a clean checkout), 1 h 30 min: SIGNOFF FAIL on record alone (power, cell area and wire length differ from release 1.0.1's record by design); 28 checks pass, goals 4 of 4 (power 45.737 mW), drop 1.45% VDD, 1.46% VSS; own checks pass"
signoff-1.1-2,2026-12-26,4920b87,sign-off,+17.2,0,+5.2,0,0,23515,150750,"make signoff RECORD=1 SIGNOFF_JOBS=8 on a clean clone beside the project, 1 h 46 min: SIGNOFF PASS (28 checks, goals 4 of 4, 45.737 mW), own checks pass; final DEF and GDS byte for byte layout-1.1-2's; wrote the new record into runs/signoff.csv"
release-3,2026-12-26,2c65ab9,sign-off,+17.2,0,+5.2,0,0,23515,150750,"make signoff RELEASE=1 SIGNOFF_JOBS=8 on a clean clone of the release commit of release 1.1 beside the project, 1 h 46 min: SIGNOFF PASS with the release bars (29 checks, record 15 of 15 figures equal, lock compared), own checks pass; final DEF and GDS byte for byte layout-1.1-2's"
ci-10,2026-12-26,2c65ab9,GDS,+17.2,0,+5.3,0,0,23515,150750,"make ci (.ci/run) on a clean clone of the release commit of release 1.1 beside the project, empty home: passed in 32.3 min, above the 30-minute aim; the function checks (lock, design, bench, coverage, mutants on 4 cores) took 29.5 min of it beside the flow; final DEF and GDS as in release-3"
layout-1.2-1,2026-12-26,ae52fa6,final DEF,+17.8,0,+8.0,0,0,,153546,"RTL with the 5-bit sector count, flow of release 1.1 (skew bound 30 ps, pins by the placer); FLOW_THREADS=8; flow gate passes; clk mean 382.6 SS, largest 401.2 (over 400), 2767 leaf buffers; pins moved up to 46 um"
slack-1.2-1,2026-12-26,ae52fa6,sign-off,+17.9,0,+7.9,,,,153546,"signoff run --only slack,electrical on layout-1.2-1: slack 36 of 36 pass (+17.856 / +7.940 ps); electrical FAIL, 9 hold buffers over 320 ps of slew at SS (worst 456.7 ps)"
layout-1.2-2,2026-12-26,89aa9c6,final DEF,+7.6,0,+8.0,0,0,,154948,"skew bound 45 ps, slew repair and a second hold repair after routing, slew gate; flow gate passes; 7632 cells added after routing; clk mean 356.5 SS, largest 377.2"
layout-1.2-3,2026-12-26,89aa9c6,final DEF,+7.6,0,+7.1,0,0,,151210,"layout-1.2-2 with one hold repair after routing (as release 1.1); flow gate passes, 0 pins over slew or load limits; clk mean 356.5 SS / 242.0 FF; ring_clk 358.0 / 259.6"
layout-1.2-4,2026-12-26,bd94655,final DEF,,,,,,,,"release 1.1's signal pins with layout-1.2-2's two hold repairs; built and replaced by layout-1.2-5 before it was judged"
layout-1.2-5,2026-12-26,bd94655,final DEF,+16.9,0,+6.1,0,0,23541,151219,"release 1.1's signal pins, skew bound 45 ps, one hold repair, slew gate; FLOW_THREADS=8; flow gate, flow reports, check-floorplan, equiv-final pass; clk mean 347.9 SS / 236.3 FF (+4.5 / +4.9 against release 1.1), largest 378.0; ring_clk 363.0 / 263.2; SLVT 16.4%"
check-1.2-5,2026-12-26,bd94655,sign-off,+17.0,0,+6.0,,,23541,151219,"signoff run --only slack,electrical,clocks on layout-1.2-5: slack 36 of 36 and electrical 13 of 13 pass; the clocks check was stopped unfinished to leave memory to signoff-1.2-1"
signoff-1.2-1,2026-12-26,d1f34b2,sign-off,+17.0,0,+6.0,0,0,23541,151219,"make signoff RECORD=1 SIGNOFF_JOBS=8 on a clean clone beside the project, 2 h 33 min: SIGNOFF PASS (28 checks, goals 4 of 4, 45.850 mW), own checks pass; final DEF byte for byte layout-1.2-5's; drop 1.41% VDD, 1.48% VSS; audits 60.3 and 56.7 min; wrote the new record into runs/signoff.csv"
ci-11,2026-12-26,bcb9e60,GDS,+16.9,0,+6.1,0,0,23541,151219,"make ci (.ci/run) on a clean clone of the release commit of release 1.2 beside the project, empty home: passed in 46.7 min, above the 30-minute aim; function checks (lock, design, bench, coverage, mutants on 4 cores) pass, the bench's build about 25 min; layout and own checks pass; final DEF and GDS as in signoff-1.2-1"
ci-12,2026-12-26,88dcfa3,GDS,+16.9,0,+6.1,0,0,23541,151219,"make ci (.ci/run) on a clean clone of 88dcfa3 (documents changed since bcb9e60) beside the project, empty home: passed in 44.4 min, above the 30-minute aim; function checks and layout and own checks pass; final DEF (ef4be268...) and GDS (7d5ca226...) byte for byte those of signoff-1.2-1, so the timing figures are that layout's"
workload-seeds-1,2026-12-26,8c89b89,bench,,,,,,,,"testbench run test=workload with +seed=1 to 8 on the RTL of release 1.2, Verilator 5.046: 1.742, 1.729, 1.715, 1.684, 1.772, 1.754, 1.746, 1.725 points a cycle; the spread that the specification's Sustained workload gives"
