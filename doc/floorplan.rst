Brooklime-VFE floorplan and clocking
====================================

The block is a long, low strip between the point aggregation DMA on its
north side and the sparse-convolution backbone on its south side. Data flows
west to east along it. Points enter above the west end, pass the quantizer
lanes, the hash banks, the sort and the accumulator file, and leave as
features below the east end. The sixteen SRAMs stand across the strip as
walls, each flush with the north or the south core edge, and the logic of
each unit fills the space between the walls that it uses. The function is
given in *Brooklime-VFE specification* and the ports in *Brooklime-VFE
interface*.

The figures below come from the synthesized netlist of the current RTL at
``LANES`` = 2 (124,689 cells, 33,918 of them flops). Every figure that rests
on the SRAMs' typical-only Liberty views is an estimate.

Outline
-------

The core is sized from the synthesized netlist at RTL freeze. The
utilization, which is the cell area plus the macro area over the core area,
is 62% at the start, and the core is about 4.5 times as wide as it is tall.
The core must be at least 98 um tall, which is an 84 um SRAM plus a 14 um
channel. The outline below is frozen with the RTL (see Specification,
RTL freeze) and stands in ``frozen_core`` in ``flow/settings.tcl``, so the
flow and the floorplan check keep it whatever a later synthesis gives.

=================================== ====================================
Figure                              Value
=================================== ====================================
Synthesized cell area               19,766.6 um2
Macro area (LEF)                    14,140.6 um2
Core area for 62%                   54,694.7 um2
Height for 4.5:1                    110.25 um, rounded up to 409 rows
Core                                495.288 x 110.430 um (9,172 sites)
Aspect ratio                        4.49
Utilization                         62.0%
Die                                 499.608 x 114.750 um
=================================== ====================================

The core is a whole number of rows (0.27 um) and sites (0.054 um). The die
adds a margin of 2.16 um on every side, which holds the supply ring and the
pins. That margin is a whole number of rows and of the 0.048 um M4 pitch,
so the M4 pins of an SRAM flush with the south core edge fall on tracks. An
SRAM flush with the north edge is placed on the same M4 grid, up to 0.047 um
below the edge. The gap beside an 84 um SRAM must be at least 14 um, which
the frozen outline exceeds with 26.39 um.

Strip
-----

The strip is cut into six regions from west to east. The logic regions and
the channels beside the macros share the length that the macros leave, in
proportion to the cell area of the units that they hold. The flow measures
that area per unit from the netlist. Synthesis keeps unit names on
registers only, so a gate takes the unit of the nearest named cell that it
is wired to. A channel counts towards the region named beside it below.
Region A and region F are at least as wide as their 259 pins need at two
tracks each (29.2 um).

====== ================== ===================================================== ===========
Region x (um)             Contents                                              Cell area
====== ================== ===================================================== ===========
A      2.160 to 31.374    ring and clock entry, input buffer, quantizer lanes   1,819 um2
B      40.304 to 77.186   hash insert logic, valid bits, recent-key table       4,246 um2
C      154.116 to 192.348 sort window and segment reduce                        4,354 um2
D      192.348 to 228.960 accumulator file and its port logic, sector control   4,227 um2
E      279.680 to 315.374 encoder and the core copy of the configuration        4,155 um2
F      366.094 to 395.448 backbone port and status                              951 um2
====== ================== ===================================================== ===========

The regions only decide where the macros stand. No cell is fenced, so the
placer spreads each unit over its region, the channels beside it and the
strips above and below the macros.

The macros stand as follows. A stack holds two 42 um SRAMs in one column,
one flush south and one flush north, with a 25.6 um corridor of rows between
them.

====================== =============================== ====== ====== ==========
Column x (um)          Macros                          Edge   Orient Pins face
====================== =============================== ====== ====== ==========
31.374 to 40.304       hash banks 0 (south), 1 (north) stack  MY     east (B)
77.186 to 86.116       hash banks 2 (south), 3 (north) stack  R0     west (B)
103.396 to 120.116     record, set 0 even IDs          north  MY     east
137.396 to 154.116     record, set 0 odd IDs           south  MY     east (C)
228.960 to 245.680     record, set 1 even IDs          north  R0     west (D)
262.960 to 279.680     record, set 1 odd IDs           south  R0     west
315.374 to 332.094     feature, set 0 even IDs         north  MY     east
349.374 to 366.094     feature, set 0 odd IDs          south  MY     east (F)
395.448 to 412.168     feature, set 1 even IDs         north  R0     west (F)
429.448 to 446.168     feature, set 1 odd IDs          south  R0     west
463.448 to 471.808     coordinates, set 0 even, odd    stack  R0     west
489.088 to 497.448     coordinates, set 1 even, odd    stack  R0     west
====================== =============================== ====== ====== ==========

The x positions and cell areas are those of route-4 (commit ed620ee), from
the floorplan stage's report, which recomputes them from the netlist at
every run. The flow finds every
macro by its master and by the unit in its instance name, and takes the
index in name order as two times the buffer set plus the ID parity.

The two hash bank stacks face the hash logic in region B from both sides.
The sort and segment units stand directly against the file, so the 2L update
ports (about 430 signals) cross no wall. The record SRAMs are split into
two pairs. Set 0 stands west of region C with its pins facing east,
and set 1 east of region D with its pins facing west, so that neither pair
stands between the sort and the file. Each pair is staggered north and
south, so the fill and evict traffic of the far SRAM of a pair passes the
near one through the 25.6 um strip beside it or over it on M6. The feature
SRAMs face the backbone logic of region F from both sides, and the two
coordinate stacks stand flush with the east core edge.

A 17.28 um channel is left between the hash bank stack of region B and the
first record SRAM, where the plan had them back to back. Without it, the
corridor of the stack ended at the back of the record SRAM, and the signals
from B to C crossed hash bank 2 on M6 on 49% of its tracks. With the channel
the same bank carried 38%, 48% and 49% in three runs, which differed only
in the widths of the regions and the places of the extra straps. The gain
is therefore small and mostly within the scatter between runs.

Macros
------

Every macro follows these rules, and the floorplan check holds the placed
design to them.

* It is placed R0 or MY, never rotated, because its pins and supply straps
  are on horizontal M4 along its left edge. R0 faces its pins west and MY
  faces them east.
* It is flush with the north or the south core edge, since shorter rows
  beside it would get no taps.
* Its pin edge faces its logic across a channel of at least 10 um. The
  channels are 17.28 um wide, which is 14 um of rows, a 1.08 um halo on
  each side and a few sites to spare for snapping. They hold the read
  registers at the macro pins and the hold buffers.
* Rows stop 1.08 um short of every macro, and a row segment shorter than
  14 um is removed, since it would get no tap.
* A gap between 0.27 um and 14 um beside a macro is covered by a placement
  blockage. The current floorplan has no such gap.

The hash bank stack at 77.186 um and the first record SRAM are not placed
back to back, for the reason given above. No other pair of macros stands
back to back.

Pins
----

Pins are placed by interface. Signal pins of the north and south edges are
on M5, those of the west edge on M4, with two tracks between neighbouring
pins. The pin placer assigns the pins of an interface by the netlist, so from
release 1.2 on the floorplan stage places every signal pin where release 1.1
has it (``flow/pin_places.tcl``, which ``scripts/pin_places.py`` writes from
release 1.1's final DEF), and a top keeps its routes. The placer's rules
below made those places and still apply where no list is given.

=================== ============================================ ===== ==================================
Interface           Ports                                        Edge  Span
=================== ============================================ ===== ==================================
Point stream        ``s_axis_*`` (259)                           north over region A
Backbone and status ``bb_*``, ``stat_*`` (259)                   south under region F
Core clock          ``clk``                                      west  4 um window at the middle
Scan chain c < 15   ``scan_in[c]``, ``scan_out[c]``              west  the c-th fifteenth, from the south
Other west ports    ``rst_n``, ``ring_*``, ``scan_en``, chain 15 west  anywhere on the west edge
=================== ============================================ ===== ==================================

No pin is placed on the east edge.

Wall crossings
--------------

A signal crosses a wall over the macro on M6 (the macro obstructs M1 to M4)
or through a strip or corridor beside it. The via stacks that join a
macro's M4 straps to the grid take part of the M6 tracks, so the signals
over a wall must stay under half of its M6 tracks. That is 656 tracks over
an 84 um SRAM and 328 over a 42 um one.

``make flow-walls`` routes the placed design globally and counts, for each
macro, the nets whose M6 guides pass over its middle. The table gives the
main buses that cross each wall by the data flow, and the count at global
route.

=================== ===================================================== ======== ====
Wall                Main buses                                            Nets     Half
=================== ===================================================== ======== ====
hash banks 0, 1     lane keys and payloads from A (134)                   45, 109  328
hash banks 2, 3     point link to C (103), coordinate writes (83)         322, 86  328
record, set 0 even  as above                                              243      656
record, set 0 odd   as above, and the set 0 even SRAM port (about 200)    485      656
record, set 1 even  set 1 odd SRAM port, encoder reads (107), coordinates 498      656
record, set 1 odd   encoder reads (107), coordinates (83)                 476      656
feature, set 0 even feature writes (139), coordinates (83)                128      656
feature, set 0 odd  as above, and the set 0 even read data (128)          330      656
feature, set 1 even set 1 odd and coordinate read data, writes to them    397      656
feature, set 1 odd  coordinate reads and writes                           198      656
coordinates, set 0  set 1 coordinate port (about 80)                      154, 113 328
coordinates, set 1  none                                                  2, 0     328
=================== ===================================================== ======== ====

A stack has one figure for each of its SRAMs, south first. Every wall stays
under half of its M6 tracks, and the global route has no overflow on any
layer. Hash bank 2 is the tightest wall, at 49%, since signals from the
lower half of region B cross it to reach the strip under the first record
SRAM.

Power grid
----------

The grid is built from these parts.

================ ====== ======================================================================
Part             Layer  Shape
================ ====== ======================================================================
Rails            M1, M2 0.018 um wide on every row boundary, joined along their length
Core straps      M9     0.8 um wide, VDD and VSS alternating every 14.4 um (28.8 um per net)
Macro straps     M9     one VDD and one VSS strap over every macro that the pattern misses
Column straps    M9     one strap of each net in every column between macros that lacks one
End straps       M9     one strap of each net within 7.2 um of either end of every column
Row straps       M8     0.08 um wide, VDD and VSS alternating every 5.4 um (10.8 um per net)
Ring             M8, M9 0.4 um wide, 0.5 um apart, 0.6 um outside the core
================ ====== ======================================================================

The M9 straps run the full height of the core, over the macros too, and are
the block's supply pins. Via stacks join them to the rails (M2 to M9) and to
the M4 supply straps of every macro (M4 to M9). Each stack has at most four
columns of cuts, so its pads are 0.37 um wide on M3, M5 and M7. Five or six
columns break the kit's width rules on M5 and M7 (an even multiple of the
minimum width, and a maximum of 0.64 um). The M8 straps run across the
rows and join every M9 strap of their net that they cross, and the ring joins
the ends of all straps. M3 to M7 carry signals only.

The strap pitch follows from the static drop limit of 3% of 0.7 V (21 mV)
and about 120 mW for the whole block, the first estimate of the plan. Taking
all of it as cell current over the rows gives

* 171 mA over 39,875 um2 of rows, or 4.30 uA/um2,
* 2.32 uA per um of rail, since each rail feeds 0.54 um of rows,
* 27.9 ohm per um of rail, M1 (1.268 ohm/sq) and M2 (0.832 ohm/sq) at
  0.018 um in parallel.

A rail fed by stacks P apart drops j r P^2 / 8 in the middle, 6.7 mV at
P = 28.8 um. Each stack carries 67 uA through about 21.6 ohm of cuts (seven
cuts on each level but one, and a single M5 to M6 cut), another 1.5 mV. The
straps themselves are fed along their length as pins. The total of 8.2 mV
(1.2%) leaves room for units that draw 2.5 times the mean. A pitch of 40 um
would give 15 mV and leave too little, and the straps with their stacks
already take 9% of the vertical tracks on M3, M5 and M7.

A rail that ends at a macro is fed from one side only and drops j r L^2 / 2
over the span L to its last strap, four times as much as a rail fed from
both sides over the same span. The end straps hold that span to 7.2 um,
which drops 1.7 mV at 120 mW. Without them the first routed design had
rails whose nearest strap of their net stood 26 um from their end, and
sign-off read 56 mV there (8.0%), while the mean drop was 1.3 mV. With the
end straps the M9 straps and their stacks take about 15% of the vertical
tracks on M3, M5 and M7.

The M8 straps add little to these figures, because every M9 strap is fed
along its whole length. They tie the M9 straps together across the strip,
so that a strap whose stacks carry more than their share passes current to
its neighbours.

Sign-off's power, drop and grid checks gave these figures on release 1.0
(run release-1) and on release 1.0.1, after the ring ECO (run signoff-3).
The power is that of the workload at the typical corner, with the
specification's estimates for the SRAMs, so the drop is an estimate too.

==================================== ====================== ====================== ==========
Sign-off check                       Release 1.0            Release 1.0.1          Limit
==================================== ====================== ====================== ==========
Power in the workload                54.1 mW                54.1 mW
Static drop, ``VDD``                 9.82 mV, 1.40%         9.82 mV, 1.40%         3%
Static drop, ``VSS``                 10.3 mV, 1.47%         10.3 mV, 1.47%         3%
Mean drop, ``VDD`` and ``VSS``       0.41 mV and 0.47 mV    0.41 mV and 0.47 mV
Grid, ``VDD``                        fed, nothing cut off   fed, nothing cut off
Grid, ``VSS``                        fed, nothing cut off   fed, nothing cut off
==================================== ====================== ====================== ==========

The drop check feeds each net at its M9 pin shapes (45 on ``VDD``, 44 on
``VSS``), which the ECO leaves as they were, so the mended ring changes no
drop figure. The worst drop lies at clock leaf buffers midway between two
straps of their net, 28.8 um apart, where the current density is several
times the mean that the pitch was derived from. Between earlier runs the
worst drop moved between 10 and 17 mV on either net with the placement of
the clock tree, so the 3% limit holds with a margin of a few millivolts. If
the power of the workload grows towards the first estimate, the strap
pitch must come down.

These traps of ASAP7 above M6 are handled in the scripts.

* The grid generator's default via arrays above M6 break the spacing rules.
  Every connection has a cut pitch of 0.114 um.
* The platform gives M8 and M9 no resistance, so a drop analysis in the
  flow stops until they get one. Sign-off takes 0.401 ohm/sq for both.
* An M8 strap over a rail stops the M2 to M9 stacks of that rail and of its
  neighbours, and the grid generator then leaves those rails unconnected.
  Each M8 strap therefore lies midway between two rails, 0.095 um from the
  edge of either rail's stack, which the 0.04 um spacing of M8 allows. The
  grid generator takes the offset of an M8 strap to its centre line. A
  first run that took it to the edge placed every strap 0.04 um low and
  left 1,017 violations of the M8 spacing and the V8 cut spacing.

The ring's east corners
~~~~~~~~~~~~~~~~~~~~~~~

The two coordinate SRAMs of the east stack stand flush with the core's east
edge (x = 497.448 um), one on its south edge and one 0.03 um below its north
edge. The macro grid gives every macro a halo of 1.08 um, which beside these
two SRAMs would reach x = 498.528 um and y = 1.08 and 113.64 um, over both
east corners of the ``VSS`` ring (its M9 side from x = 498.048 to
498.448 um, its M8 sides 0.4 um wide at y = 1.36 and 113.39 um). The grid
generator makes no via at a corner under a halo and trims the M8 side back
to its last via.

The grid is therefore built with ``macro_grid_halo_in_core`` on. Each
macro's halo stops at the core's edge, and the macros are split into one
macro grid for each set of halos (four on this floorplan), so no halo
reaches the ring. Both rings are then whole from the power grid stage.

==================================== ============================= =============================
Supply shape                         Release 1.0.1 (ring ECO)      Release 1.1 flow
==================================== ============================= =============================
``VSS`` ring, M8 sides               x 1.160 to 484.560 um, and    x 1.160 to 498.448 um, one
                                     484.560 to 498.448 um added   shape each
                                     by the ECO
``VSS`` ring, corner vias            4 (2 added by the ECO)        4
``VSS`` strap at x = 494.758 um      no via to the ring            a via to each M8 side
``VDD`` ring                         whole, 4 corner vias          the same
Every other shape of both nets       (reference)                   the same in layer, place, size
==================================== ============================= =============================

The new vias to the strap over the east stack are of the same kind as those
of every other strap (3 by 7 cuts). The comparison covers every special
shape and via of both nets in the two finished databases (run
repair-extraction-1). The power grid stage's own check finds every shape of both nets connected.
Release 1.0.1 mended the same corners by a metal-only ECO on release 1.0's
finished database (ring ECO run record). That stage and its comparison
belong to commit cd76692, from which release 1.0.1 is still built.

The drop check feeds each net at its M9 pin shapes. On release 1.0.1's
netlist their count (45 on ``VDD``, 44 on ``VSS``) and places were
unchanged by the setting (run repair-extraction-1). On the gated netlist
of release 1.1 the SRAM columns stand up to 0.7 um from their old places,
because the regions follow the units' cell area, and the macro grids' M9
straps moved with them, to 46 on ``VDD`` and 44 on ``VSS`` (the
integration guide, *Moving from release 1.0.1*, lists the change).
Sign-off's ``ir`` and ``grid`` checks passed on layout-1.1-2 in run
signoff-1.1-1, with a static drop of 1.45% on ``VDD`` and 1.46% on
``VSS`` at 45.74 mW.

Clock tree
----------

``clk`` enters at the middle of the west edge and drives a trunk that the
clock tree stage (``flow/7_clock_tree.tcl``) lays out itself. The trunk runs
east along the middle of the strip to its centre and splits twice, so that
four taps stand at the middles of four equal parts of the strip. Below each
tap the tree builder grows a tree of small buffers to the clock gates and
the registers of that part. The picture ``runs/clock_tree.png`` shows the
trunk in black, each tap with its tree in its own colour, and the clock
gates as circles. ``make flow-picture-clock`` draws it from the clock tree
stage.

.. image:: ../runs/clock_tree.png

The stage places the trunk from the core's outline and the macros, so no
coordinate is written into it. A point that falls on a macro or its halo
moves to the nearest rows above or below it. The east tap lands on the
feature SRAM of set 1 with odd IDs, which stands flush south, so the tap
stands 31 um above the middle line, north of it.

============= ============================== ============================ =====================
Trunk level   Cells (SLVT)                   Place                        Drives
============= ============================== ============================ =====================
Root          ``BUFx24``                     west core edge, at the pin   123 um to the repeater
Repeater      ``BUFx16f``                    a quarter of the way east    124 um to the middle
Middle        ``BUFx16f``                    middle of the strip          124 um to each branch
Branch        ``BUFx16f``                    x = 126 um and 373 um        62 um to each tap
Tap           ``BUFx12f``                    x = 63, 188, 311 and 435 um  the tree of its part
============= ============================== ============================ =====================

The trunk's nets carry the non-default rule ``clock_trunk``, with double
width and double spacing on M6 and M7. The router puts most of each trunk
net on M6 and M7 and reaches the buffer pins through short stubs below.
The number of repeaters and of buffers at the middle sets the insertion
(``clock_trunk_repeaters`` and ``clock_trunk_centre_buffers`` in the clock
tree group of ``flow/settings.tcl``).

The stage holds the trunk's cells and nets with ``dont_touch`` and then
runs the builder on the whole clock. Given the tap nets with ``-clk_nets``
instead, the builder balanced each tap on its own, and the taps ended up
tens of picoseconds apart. On the whole clock it balances the branches
behind the clock gates against the free registers of every tap.

Each tap drives the clock gates and the free registers of its part of the
strip. The figures are those of clock-tree-2, on release 1.0.1's netlist.

===== ========== ===== ============== ================ ===== ======= ===========
Tap   x (um)     Gates Free registers Gated registers  SRAMs Buffers Cells deep
===== ========== ===== ============== ================ ===== ======= ===========
0     63         112   1,337          7,433            5     814     4 to 5
1     188        34    116            8,582            2     529     4 to 7
2     311        39    2,167          5,261            3     553     4 to 5
3     435        54    137            6,909            6     416     3 to 5
===== ========== ===== ============== ================ ===== ======= ===========

"Cells deep" counts the buffers and the gate between the tap and a clock
pin. A leaf drives at most 32 clock pins and aims at 70 ps of slew at SS,
which keeps sign-off's limit of 60 ps at the typical corner. The builder's
skew bound is 45 ps. A bound of 30 ps made it pad the early branches on the
netlist of release 1.2, which pushed the largest insertion over 400 ps. The builder
sizes each buffer for its load from SLVT ``BUFx2`` to ``BUFx12``, and uses
LVT ``BUFx2`` and ``BUFx3`` as delays that bring the free registers level
with the gated ones. With SLVT cells alone it left free registers up to
30 ps early. Most leaves are ``BUFx2`` to ``BUFx6f``.

Before the tree is built, the stage moves every clock gate to the centroid
of the clock pins that it drives and legalizes the placement. The gates
and their registers are found from the clock port's net by the gate master
(``clock_gate_pattern``), so a netlist with more gates needs no change to
the stage. The builder then sizes each gate and balances its branch, which
hangs the gates of the deepest branches close below their tap. Their enable
paths still meet setup with margin. On the routed design of clock-tree-2
the worst enable slack at SS is +29.4 ps, at
``u_hash_insert.record_gate`` (extracted in the router, ``func``).

The SRAM clock pins hang on the register tree behind their wrapper's clock
gate, as before, and arrive with the registers.

``ring_clk`` enters on the west edge as well. One LVT ``BUFx6f`` at its
pin sets its insertion, and below them the builder builds the
ring's tree from release 1.0.1's cells (``BUFx12f``, with a ``BUFx24`` at
the root). With the smaller buffers of the core tree, its insertion at FF
fell by 16 ps once routed, and the ring runs at 100 MHz, so the smaller
cells would have saved little. The stage builds the ring first and holds
it with ``dont_touch``, so that the builder's run on ``clk`` leaves it
alone.

Once the trees are built, the flow reads the constraints of both modes
again, so that the port budgets count from the mean arrival of the tree, and
repairs setup at SS and hold at FF in both modes. The margins of the next
section are repaired at the tree, again at global route, and a last time on
the extracted wires after detailed routing. The SRAM inputs, which need
50 ps of hold, and the scan paths between neighbouring flops take most of
the hold buffers.

Every stage runs the router with a fixed thread count (``FLOW_THREADS``),
so a stage repeats exactly from the same inputs. You can check it by
building the clock tree stage twice from one placed database and comparing
the two databases. At four threads, three builds of the current stage from
release 1.0.1's placed database gave the same database byte for byte (see
the clock tree run record). The committed flow runs at eight threads.

Results
~~~~~~~

The figures below come from ``make flow-final flow-reports`` with
``FLOW_THREADS=4`` on commit b3e1c1f (clock-tree-2), with one corner loaded
at a time. Latency is the mean of the early and the late arrival at a
register's clock pin, on the router's extraction. Release 1.0.1's figures
are those of route-4.

=================================== =============== ===============
``clk``                             Release 1.0.1   clock-tree-2
=================================== =============== ===============
Mean latency at SS                  362.1 ps        364.9 ps
Mean latency at FF                  254.6 ps        244.4 ps
Mean latency at TT                  290.9 ps        286.2 ps
Largest latency at SS               377.2 ps        391.2 ps
Skew at SS, FF, TT                  29.3, 26.1,     42.1, 32.9,
                                    25.3 ps         32.9 ps
Port registers from the mean, SS    -7.3 ps         -10.3 ps
Worst clock-pin slew at TT          36.9 ps         49.7 ps
Worst clock-pin slew at SS          43.5 ps         70.1 ps
Worst SRAM input hold at FF         +22.7 ps        +17.8 ps
=================================== =============== ===============

=================================== =============== ===============
``ring_clk``                        Release 1.0.1   clock-tree-2
=================================== =============== ===============
Mean latency at SS                  333.2 ps        336.5 ps
Mean latency at FF                  233.4 ps        230.6 ps
Skew at SS                          21.8 ps         25.0 ps
Port registers from the mean, SS    -15.5 ps        -9.7 ps
=================================== =============== ===============

The limits are 400 ps of insertion at SS, 30 ps between a register on a
port path and the mean at every corner, and 60 ps of clock-pin slew at the
typical corner. The mean insertion must also stay within 5 ps of release
1.0.1's at SS and at FF, because the chip's tree is balanced to it. The
mean of ``clk`` at FF is 10.2 ps early, so that rule is missed there. The
tree below the taps slows by 1.65 times from FF to SS, against 1.42 for
release 1.0.1's tree of ``BUFx12f`` cells and long wires, and no change to
the trunk alone brings both corners within 5 ps. The figures are the same
in both modes.

The clock network's power was estimated at the clock tree stage with
OpenROAD's ``report_power`` on placement parasitics, clock wires priced
as M5, the typical corner and the workload's activity where pin names
match. It is an estimate, and release 1.0.1's figure was taken the same
way from its own clock tree stage. ``make flow-clock-power`` gives it from
the clock tree stage, with the activity that sign-off's power check writes
(``CLOCK_ACTIVITY``, by default ``build/signoff/vfe/activity/activity.tcl``).
It fails when the file is missing or names no pin of the layout.

==================================== =============== ===============
Clock network at the clock tree      Release 1.0.1   clock-tree-2
stage (TT, ``func``, workload)
==================================== =============== ===============
Buffers                              3,202           2,608
Clock gates                          255             255
Power of buffers and gates           11.38 mW        8.30 mW
Power of the whole block, SRAM       36.23 mW        33.18 mW
estimates left out
==================================== =============== ===============

The tree of ``clk`` below the taps uses these cells. The trunk adds one
``BUFx24`` and five ``BUFx16f``, and the taps four ``BUFx12f``. Release
1.0.1 built both trees from ``BUFx12f`` cells with ``BUFx24`` cells near
the roots, all SLVT.

============================= =============== ===============
Clock buffers                 Release 1.0.1   clock-tree-2
============================= =============== ===============
``BUFx2``, SLVT and LVT       0               336 and 135
``BUFx3``, SLVT and LVT       0               726 and 124
``BUFx4`` and ``BUFx4f``      0               37 and 336
``BUFx6f``                    0               479
``BUFx8``                     0               40
``BUFx12``                    0               99
``BUFx12f``                   2,619           4
``BUFx16f``                   0               5
``BUFx24``                    163             1
``ring_clk``: ``BUFx12f``     407             267
``ring_clk``: ``BUFx24``      13              16
``ring_clk``: LVT ``BUFx6f``  0               3
Total                         3,202           2,608
============================= =============== ===============

The hold repair after the tree added these buffers, as each stage's log
counts them.

============================= =============== ===============
Hold buffers added            Release 1.0.1   clock-tree-2
============================= =============== ===============
Clock tree stage              7,541           6,344
Global route                  4,206           4,200
Post-route repair             3,929           3,893
Total                         15,676          14,437
============================= =============== ===============

Release 1.1 layout
~~~~~~~~~~~~~~~~~~

Clock-tree-2 was tuned on release 1.0.1's placed netlist, with two
``BUFx16f`` at the middle of the trunk and three lead buffers on
``ring_clk``. On the gated netlist of release 1.1 the same tree reached
406.5 ps at SS, over the limit, with both clocks 27 to 35 ps late
(layout-1.1-1). Layout-1.1-2 keeps one buffer at the middle and one lead
buffer. Its figures come from ``make flow-final flow-reports`` at eight
threads on OpenROAD's extraction, which gives sign-off's figures:

=================================== =============== ===============
Figure                              Release 1.0.1   layout-1.1-2
=================================== =============== ===============
``clk`` mean latency at SS, FF, TT  362.1, 254.6,   343.4, 231.4,
                                    290.9 ps        270.3 ps
``clk`` largest latency at SS       377.2 ps        361.6 ps
``clk`` skew at SS, FF, TT          29.3, 26.1,     61.9, 45.5,
                                    25.3 ps         50.0 ps
Port registers from the mean, SS    -7.3 ps         -24.3 ps
Worst clock-pin slew at TT, SS      36.9, 43.5 ps   49.1, 68.6 ps
``ring_clk`` mean latency at SS, FF 333.2, 233.4 ps 330.8, 233.9 ps
Worst SRAM input hold at FF         +22.7 ps        +24.2 ps
Hold buffers: tree, global route,   7,541, 4,206,   6,215, 4,063,
post-route repair                   3,929           3,888
Clock power at sign-off (tree and   11.02 mW        6.31 mW
gates, TT, workload)
=================================== =============== ===============

``ring_clk`` is within 2.5 ps of release 1.0.1 at both corners. Without
the second middle buffer ``clk``'s mean fell by 45.5 ps at SS and 30.3 ps
at FF, more than that buffer's delay (about 20 ps at SS), and its skew
rose, because the builder balanced the tree below the taps anew. ``clk``
is now 18.6 ps early at SS and 23.2 ps early at FF, which misses the 5 ps
rule at both corners, and the integration guide states the change. The
worst clock gate enable slack at SS is +13.4 ps at the clock tree stage,
and sign-off's slack check passes on the routed layout (run slack-1.1-2).
The tree's insertion is therefore not yet set by the trunk alone, and the
tree below the taps still slows more from FF to SS than release 1.0.1's.

Timing margins
--------------

The specification's uncertainty (21 ps for setup, 8 ps for hold) covers the
clock's jitter and the tree's variation. The block keeps these margins on
top of it at sign-off, because some effects are not seen when the block is
timed alone.

============================= ========= =================================================
End                           Margin    Reason
============================= ========= =================================================
Register hold at FF           5 ps      allowance for timing the block flat inside the
                                        chip, not yet measured for this block
SRAM data and address hold    15 ps     the SRAM view is typical-only, with a fixed hold
at FF                                   time of 50 ps at every corner, so 20% of it is kept
                                        on top of the register margin's 5 ps
Setup at SS                   5 ps      the same flat-timing allowance as for hold
============================= ========= =================================================

The flow repairs to these margins on the extraction that sign-off reads.
After detailed routing the repair stage writes the layout as a DEF, has
OpenROAD extract it with the kit's rules (``flow/extract.tcl``, the same
commands as sign-off's extraction), and reads the SPEF once for each
scene, so that each corner reduces the wires with its own libraries. An
SRAM clock pin gets a hold uncertainty of 18 ps while timing is repaired
(8 ps plus the 10 ps that the SRAM keeps beyond the register margin), and
the repair adds 5 ps everywhere. The repair's changes are then routed and
the whole layout is extracted again, because the nets that the repair
touched are timed on estimates until they are. The finish stage extracts
``build/flow/final.def`` into ``build/flow/final.spef``, which its own
report, ``make check-flow``, ``make flow-reports`` and ``make views``
read. Sign-off reads the block with the constraints alone, so its slack
should show at least these margins.

The SRAM clocks were checked before the margin was set. At FF the SRAM
clock pins arrive within 10 ps of the mean of the registers that launch into
them, and within 10 ps of those that capture from them (``make
flow-reports``, route-3). The worst hold path at route-3 ran from a
register behind an early leaf of the tree into a coordinate SRAM whose clock
arrived 34 ps later with derates, so the tree is balanced and the SRAM's own
50 ps hold time is what the data path must cover. Hold buffers on the data
pins are therefore the repair, not a change to the tree.

Up to release 1.0.1 the flow extracted in the router, whose extractor reads
9.8% more wire capacitance than OpenRCX from the same rules. Its final
report read +5.1 ps of setup at SS where sign-off read +14.5 ps, so a
register path left at the 5 ps margin stood at 8 to 16 ps at sign-off
(setup correlation run record). The router's timer also adds delay where
several inputs of one gate switch together, which OpenSTA does not, and the
flow turns that off wherever it times a routed layout (``tools/``). On
release 1.0.1's repaired database the flow's finish stage now gives the
figures below, and its SPEF equals sign-off's below the header (run
repair-extraction-1).

================================ ============ ============
Worst slack (ps)                 Flow         Sign-off
================================ ============ ============
Setup, ``func``, SS              +14.472      +14.502
Hold, ``func``, FF               +8.093       +8.090
Setup, ``shift``, SS             +2200.363    +2200.048
Hold, ``shift``, FF              +8.093       +8.090
================================ ============ ============

The margins stay as derived above. They now count on sign-off's figures,
so a path that the repair leaves at its margin stands at that margin at
sign-off. Port paths are the exception. Their budgets count from the
register nearest the mean clock arrival, which each timing session picks
for itself. The repair and the finish stage load both corners together,
and ``make check-flow`` loads one at a time, so on the first release 1.1
layout the worst ``bb_*`` path read 0.6 ps better in the repair and 0.3 ps
worse in ``make check-flow`` than in OpenSTA loaded as sign-off loads.

Power
-----

The block draws 54.13 mW in sign-off's power check of release 1.0.1, at the
TT corner in ``func`` under the workload's activity (``make power-table``,
run power-table-1). Of that, 18.40 mW are the SRAM estimates of the
specification and 5.29 mW the SRAMs' Liberty models, which the layout does
not change. The remaining 30.4 mW are the layout's to recover, and release
1.1 must recover 5.4 mW of them (48.7 mW or less).

==================================== ======== ================================================
Class, release 1.0.1                 Power    What decides it
==================================== ======== ================================================
Clock tree of ``clk``                10.29 mW 2,782 buffers, all ``BUFx12f`` or ``BUFx24`` in SLVT
Registers on a free-running clock    6.52 mW  3,757 registers at 1.73 uW each
Registers behind a clock gate        7.07 mW  30,153 registers at 0.23 uW each
Clock gates                          0.45 mW  255 gates
Logic and repair buffers             5.84 mW  the function and timing repair
Clock tree of ``ring_clk``           0.28 mW  420 buffers
==================================== ======== ================================================

The 263 tree cells ahead of the gates draw 6.27 mW, because they switch in
every cycle and drive the free-running registers, the gates' clock pins and
the longest wires. The 2,519 behind the gates draw 4.02 mW. Half of the
tree's power is the buffers' own (5.0 mW internal) and half the wires and
clock pins that they drive (5.1 mW switching). Leakage is 0.51 mW in all
standard cells, so a Vt swap recovers little at this corner and stays a
timing tool.

The plan for release 1.1 takes three levers, each judged at the stage that
shows it:

================================== ============ ==================================================
Lever                              Expected     Judged at
================================== ============ ==================================================
Register gating of the valid bits, 3.5 mW       synthesis (gate and register counts) and the clock
written-back flags and the                      tree stage (the power of the gated registers)
accumulator file's tags                          
A designed tree: right-sized leaf  2 to 3 mW    the clock tree stage, with the flow's power report
buffers and a trunk, gates at the               under the workload's activity
middle of their registers
Fewer free-running clock pins      about 1 mW   the clock tree stage: 2,048 fewer registers on the
ahead of the gates                              tree's every-cycle part
================================== ============ ==================================================

The gating figure comes from the registers' own power in the table and the
enables' duty in the workload (specification, *Register gating*). The tree's
figure assumes that leaf buffers sized for their load draw about half the
internal power of ``BUFx12f`` and that the wires and pins stay. The three
together give about 6.5 to 7.5 mW, so the goal holds if each lever gives
most of its estimate.

The registers beside the SRAMs read 2 to 6 uW a register when they are
grouped by hierarchy, because each group holds its wrapper's SRAMs, whose
Liberty power falls into it. The flops alone draw 0.01 to 0.24 uW each and
are already gated (run power-table-1), so no lever is aimed at them.

Scan
----

After the floorplan, every ``DFFHQN`` flop is replaced by the ``SDFH`` scan
flop of the same drive and Vt. After the first global placement the flops
are stitched by location.

* The ``clk`` flops are sorted from south to north and cut into 15 bands of
  equal count. Chain c runs east along the upper half of band c and back
  west along the lower half, so both its ports stand on the west edge
  beside its band.
* The ``ring_clk`` flops form chain 15, in the same loop over the strip.
* No chain ends on the first stage of a synchronizer. Where one would, the
  flow moves the nearest other flop of the chain to its end.
* ``SDFH`` has only an inverted output, so a chain of n flops inverts when
  n is odd.
* ``scan_en`` drives a tree of ``BUFx4f`` buffers built by location, at
  most 24 loads each, with one buffer at the port.
* The tie cells that held ``scan_out`` low are removed.

The chains of route-4 (``build/flow/reports/scan_chains.txt``):

============================ ============ ================= ================
Chains                       Clock        Flops             Polarity
============================ ============ ================= ================
0, 1, 3, 5, 7, 9, 11, 13     ``clk``      2,129 each        inverting
2, 4, 6, 8, 10, 12, 14       ``clk``      2,130 each        non-inverting
15                           ``ring_clk`` 1,976             non-inverting
============================ ============ ================= ================

The flow writes the order of every chain into
``build/flow/reports/scan_chains.txt``.

Placement
---------

Placement is timing driven at a target density of 0.60, with the
functional constraints at SS, 5% OCV and 21 ps of setup uncertainty, and
with ideal clocks. Ports get buffers, then slew and load are repaired, the
cells are legalized, and setup is repaired at SS before a last
legalization.

======================================== ==================
Result at placement (route-4)            Value
======================================== ==================
Worst setup slack, ``func``, SS          +12.4 ps
Total negative slack                     0 ps
Cells                                    133,554
Utilization                              67%
SLVT share                               13.2%
======================================== ==================

The target is a worst slack of -36 ps or better (5% of the period). The
SLVT share is counted by unit in ``build/flow/reports/slvt_share.txt`` and
must stay at or under 25% of the cells.

Routing
-------

Global routing uses M2 to M7 for signals and M4 to M7 for clocks, and keeps
a quarter of the tracks of every layer in hand for the detailed route. Setup
and hold are repaired once more on the global routes, in both modes and at
both corners, and the changes are routed again. Both modes hold ``scan_en``
constant, and the router's timer then leaves the slew of its tree out, while
sign-off checks it. The case analysis is therefore lifted while slew and
load are repaired. The detailed route starts
only when the global route leaves no gcell edge short of tracks and the
worst setup slack is -5 ps or better. Signals stay at or below M7.

The kit's technology LEF has no antenna rules, so the antenna check finds
nothing and no diode is placed. After routing, every gap in the rows is
filled with ``FILLER`` cells of the neighbouring Vt. Decap cells are left
out, because their M1 can crowd wires that are already routed. The taps
stay where the floorplan put them.

The last stage writes ``build/flow/final.def`` and ``build/flow/final.v``
(without fillers and taps), extracts the wires and times the design in
every mode and corner. ``scripts/merge_gds.py`` then streams the DEF with
KLayout through the platform's layer map, keeps every cell as an instance
and fills the standard cells from the kit's GDS of each Vt. The SRAMs have
no layout in the kit, so they stay empty cells, which sign-off takes as
black boxes.

Floorplan check
---------------

``make check-floorplan`` reads the placed DEF with OpenROAD and holds it and
the settings of the flow to these rules.

============ ================================================================================
Rule         Passes when
============ ================================================================================
utilization  the synthesized netlist fills 62% of the core, within one point
outline      the core is at least 98 um tall, 4.5:1 within 0.2 unless it is at that height,
             whole rows and sites, and 2.16 um inside the die on every side
macros       every macro is R0 or MY as the strip gives, flush north or south, inside the core,
             free of overlaps and in strip order
keepout      every pin edge faces 10 um or more, every gap under 14 um beside a macro is
             blocked and empty, and no row is shorter than 14 um
pin_side     every signal pin is on its interface's edge, the point stream over region A, the
             backbone and status under region F, none on the east edge, none above M7
layers       the routing layers end at M7, and supply straps lie on M1, M2, M8 and M9 only
chains       no plain flop is left, 16 chains run from ``scan_in[c]`` to ``scan_out[c]`` through
             every scan flop once, each on one clock, none ending on a synchronizer, the core
             chains within 5% of each other, and ``scan_en`` reaches every flop through buffers
============ ================================================================================

``make check-floorplan-selftest`` spoils a copy of the placed DEF twice, once
with the westmost macro turned to R90 and once with ``bb_rsp_valid`` moved to
the east edge. It passes only if the check fails each copy for the rule that
was broken.

Running the flow
----------------

The stages run in the router, one script a stage, each starting from the
database of the stage before. A stage runs again only when the content of
one of its inputs changes. The router is named in ``tools/``.

================================= =================================================
Target                            Result
================================= =================================================
``make flow-floorplan``           outline, macros, pins and power grid
``make flow-place``               scan, placement and ``build/flow/placed.def``
``make flow-walls``               M6 use over every wall, from a trial global route
``make flow-picture``             ``runs/layout_placed.png``
``make check-floorplan``          the floorplan check on the placed design
``make check-floorplan-selftest`` the check on spoiled copies
``make flow-cts``                 clock trees and hold repair
``make flow-route``               global and detailed routing
``make flow-eco``                 post-route repair on the extracted wires
``make flow-final``               fill, ``build/flow/final.def`` and ``final.v``
``make flow-gds``                 ``build/flow/final.gds``
``make flow-reports``             clock trees at each corner, SLVT share, utilization
``make flow-picture-routed``      ``runs/layout_routed.png``
================================= =================================================

The databases are ``build/flow/1_floorplan.odb`` to
``build/flow/11_finish.odb``. The reports in ``build/flow/reports`` give
the floorplan figures, the worst 20 paths of each group, the slack, the SLVT
share by unit, the nets across each macro column, the scan chains, the
clock tree, the congestion and the router's remaining violations.
``make flow-reports`` fails when a clock or cell-mix limit is missed.
