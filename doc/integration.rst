Brooklime-VFE integration
=========================

Brooklime-VFE is one flat ASAP7 hard macro, ``vfe``, with 16 SRAMs and
152,900 placed cells. It is placed once per chip, in the strip between the
point aggregation DMA on its north side and the sparse-convolution backbone on
its south side. This guide gives what you need to place, supply, clock and
time it in the chip. The ports and their protocols are specified in
*Brooklime-VFE interface*, and the floorplan in *Brooklime-VFE floorplan and
clocking*.

Every figure below names the run that made it. Route-4 is the routed layout
of commit ed620ee, which the whole sign-off runs signoff-2 and release-1
(the run of release 1.0, commit 0265b5e) rebuilt byte for byte from clean
clones and signed off. Release 1.0.1 is route-4 with its ``VSS`` ring
mended by a metal-only ECO, which changes M8, V8 and M9 alone, so every
timing figure of route-4 holds for it. "Views" are the hand-off views that
``make views`` writes from release 1.0.1's layout; release-2, the run of
release 1.0.1, built them and passed their checks. The release and the
runs that support it are stated in the project's README.

Changes in release 1.1
----------------------

Release 1.1 is not signed off yet, and the rest of this guide describes
release 1.0.1. The first layout of release 1.1 (run layout-1.1-2, whose
views ``make views`` built and ``make check-views`` passed) keeps the
outline, pins, supply pins and constraints of release 1.0.1, but its clock
tree was designed anew and ``clk`` arrives earlier at the registers. A top
balanced to release 1.0.1 therefore sees this interface change:

================================ ============ ============ ============ ============
Mean insertion (flat timing of   SS, 1.0.1    SS, 1.1      FF, 1.0.1    FF, 1.1
the views)
================================ ============ ============ ============ ============
``clk``                          362.0 ps     343.4 ps     254.6 ps     231.4 ps
``ring_clk``                     333.2 ps     330.7 ps     233.4 ps     233.9 ps
================================ ============ ============ ============ ============

``clk`` arrives 18.6 ps earlier at SS and 23.2 ps earlier at FF, which is
more than the 5 ps that a top balanced to release 1.0.1 allows for, and
``ring_clk`` stays within 2.5 ps. In the 1.1 models the clock tree path of
``clk`` at zero input slew runs from 279.9 to 360.4 ps at SS and from
193.1 to 249.8 ps at FF, and ``minimum_period`` is 696.8 ps at SS and
420.5 ps at FF.

The port slack of layout-1.1-2 in flat timing of its views, as ``make
port-budgets`` prints it, counts from the new mean. Against release
1.0.1's mean, each figure moves by the difference of the means: an input
loses it from setup and gains it in hold, and an output the other way
round (``ring_clk`` for the ring ports, ``clk`` for the rest):

=================== ========= ========= ========= ========= ========= ========= ========= =========
Ports               Setup SS  Hold SS   Setup FF  Hold FF   Setup SS  Hold SS   Setup FF  Hold FF
                    new mean  new mean  new mean  new mean  1.0.1     1.0.1     1.0.1     1.0.1
=================== ========= ========= ========= ========= ========= ========= ========= =========
point stream in     110.0     62.0      249.9     21.1      91.4      80.6      226.7     44.3
``s_axis_tready``   174.7     166.6     312.7     67.1      193.3     148.0     335.9     43.9
backbone in         28.9      75.2      163.7     24.5      10.3      93.8      140.5     47.7
backbone out        79.3      139.1     209.0     64.7      97.9      120.5     232.2     41.5
status out          107.3     136.4     231.4     55.7      125.9     117.8     254.6     32.5
ring in             5152.4    98.8      5507.8    31.7      5149.9    101.3     5508.3    31.2
ring out            5637.8    189.2     5822.6    93.2      5640.3    186.7     5822.1    93.7
scan in (func)      306.9     55.4      443.8     22.4      288.3     74.0      420.6     45.6
scan out (func)     389.8     101.9     508.1     42.8      408.4     83.3      531.3     19.6
=================== ========= ========= ========= ========= ========= ========= ========= =========

All figures are in ps. Against release 1.0.1's mean every port keeps
positive slack. The least setup slack at SS stays at ``bb_rsp_ready``
(10.3 ps, against 9.4 ps in release 1.0.1), and the least hold slack at FF
moves to ``scan_out`` in ``func`` (19.6 ps, against 22.6 ps at
``scan_in`` in release 1.0.1). The chain of ``ring_clk`` (chain 15) is
counted with ``clk`` here. If you balance the top to release 1.1's
insertion instead, the first four columns hold.

Views
-----

``make views`` writes the views into ``build/flow/views/`` from the final
database, and ``make check-views`` checks them. Nothing there is committed.
Release 1.0.1 changes only the GDS and the LEF's ``VSS`` pin shapes and M8
obstruction. Its Liberty models and SPEF came out byte for byte those of
release 1.0's layout, because the ECO changes no cell and no signal wire.

======================= ==================================================================
File                    Contents
======================= ==================================================================
``vfe.gds``             the layout with fill, as sign-off judged it (SRAMs as black boxes)
``vfe.lef``             abstract: outline, pins, supply pins, obstructions
``vfe_ss.lib``          timing model at SS (0.63 V, 100 C), ``func`` mode
``vfe_ff.lib``          timing model at FF, ``func`` mode
``vfe_tt.lib``          timing model at TT, ``func`` mode
``vfe_shift_ss.lib``    timing model at SS, ``shift`` mode
``vfe_shift_ff.lib``    timing model at FF, ``shift`` mode
``vfe.v``               the routed netlist, without taps and fillers
``vfe_ss.spef``         parasitics, one file for each corner of the models
``vfe_func.sdc``        the constraints of ``func`` as the block was closed
``vfe_shift.sdc``       the constraints of ``shift`` as the block was closed
``vfe_scan_chains.txt`` the 16 scan chains in shift order, with clock, length and polarity
======================= ==================================================================

The kit's extraction rules hold one RC corner, so the three SPEF files carry
the same parasitics. Both models of a corner come from its one extraction.
In the written constraints every port budget counts from one register
chosen near the mean clock arrival at SS (``-reference_pin``), as
``at_mean_arrival`` resolved it in the block's own constraints.

Time a model under the top's own 5% derate (``set_timing_derate -early
0.95`` and ``-late 1.05``), as the block's cells were timed. Each model holds
the block's derates in its setup, hold and period checks, but its
clock-to-output arcs are written underated, and OpenSTA scales a model's
delay arcs by the top's derate as it does any cell's while it leaves check
arcs as written. Do not exempt the block from the derate, or its
clock-to-output delays read 5% short, and give it no ``-cell_check``
derate, or its input checks are derated twice. The models hold no driver
at their inputs, so the top's drivers count in full.

Outline and placement
---------------------

================================ =====================================
Figure                           Value
================================ =====================================
Die (LEF ``SIZE``)               499.608 x 114.750 um
Core                             495.288 x 110.430 um, 2.16 um inside
Orientation                      R0 (north edge up), ``CLASS BLOCK``
================================ =====================================

Place the block R0. A mirror about the x axis (MX) swaps the north and
south pins, which suits only a chip whose DMA lies south of the block. Keep the top's rows and cells
outside the die. The block needs no halo of its own beyond the top's
spacing rules, because its ring lies inside the die.

Pins
----

Signal pins lie on the die edge, 0.024 um wide and 0.084 um deep.

=================================== ====== ===== ======
Ports                               Edge   Layer Pins
=================================== ====== ===== ======
``s_axis_*``                        north  M5    259
``bb_*``, ``stat_*``                south  M5    259
``clk``, ``rst_n``, ``ring_*``,     west   M4    42
``scan_*``
none                                east   --    0
=================================== ====== ===== ======

The north pins stand over region A (the west end, x up to about 31 um) and
the south pins under region F (x about 366 to 395 um). ``clk`` is placed
within 4 um of the middle of the west edge.

The abstract obstructs M1 to M9 over the whole die, except the supply pins
on M8 and M9. No routing layer is left free above the block, so the top
must route around it. The long edges meet the DMA and the backbone, so no
top signal needs to cross.

Supply
------

The block's supply pins are the M9 straps of its grid and the four sides
of each ring. Both rings are closed, each with a via at every corner.

=========================== ====== =====================================================
Pin                         Layer  Shape
=========================== ====== =====================================================
Straps (``VDD``, ``VSS``)   M9     0.8 um wide, full core height (y 0.26 to 114.49 um),
                                   alternating every 14.4 um, with extra straps over
                                   macros and at column ends
Ring sides, west and east   M9     0.4 um wide, ``VDD`` at x 0.26 to 0.66 and 498.948 to
                                   499.348 um, ``VSS`` at x 1.16 to 1.56 and 498.048 to
                                   498.448 um
Ring sides, north and south M8     0.4 um wide, ``VDD`` at y 0.26 to 0.66 and 114.09 to
                                   114.49 um, ``VSS`` at y 1.16 to 1.56 and 113.19 to
                                   113.59 um, each from the ring's west side to its east
                                   side
=========================== ====== =====================================================

There are 45 ``VDD`` and 44 ``VSS`` shapes on M9. Join the top's supply on the
M9 straps from the bumps above them, or by M9 straps of the top that land on
them, and tie either ring from any edge where the top's grid reaches it.

In release 1.0 the ``VSS`` ring's M8 sides stopped at x = 484.56 um, 13.9 um
short of its east side, so that side could be tied only through the
grid. Release 1.0.1 extends them to x = 498.448 um with a via at each east
corner (*Brooklime-VFE floorplan and clocking*, Power grid). The LEF gives
each M8 side as a pin shape, in two pieces on ``VSS``, and its M8
obstruction leaves them free.

The static drop limit is 3% of the supply for block and top together,
because the drops add. The block uses 1.47% (10.3 mV, on ``VSS``) of it at
54.1 mW in the workload (sign-off's drop check in signoff-3 on release 1.0.1,
the same as on release 1.0, with
its sources on the M9
straps), so the top's own drop to the straps must stay within 1.53%. The
power rests on the specification's SRAM estimates and is an estimate.

Clocks
------

``clk`` (1.4 GHz, 714 ps) and ``ring_clk`` (100 MHz) are asynchronous to each
other. In ``shift`` both run at 200 MHz and stay asynchronous. Each has its
own tree inside the block, rooted at its pin.

Balance the top's tree to the block's insertion at the register clock pins:

================================ ============ ============ ==========================
Insertion (mean, min to max)     SS           FF           Run
================================ ============ ============ ==========================
``clk``                          362.0,       254.6,       route-4, flat timing of
                                 347.9 to     240.4 to     the views
                                 377.2 ps     266.6 ps
``ring_clk``                     333.2,       233.4,       route-4, flat timing of
                                 315.5 to     226.3 to     the views
                                 337.3 ps     239.7 ps
``clk`` in the model (min and    323.4 and    228.0 and    route-4 views, at zero
max clock tree path)             367.1 ps     263.9 ps     input slew
================================ ============ ============ ==========================

The model's ``minimum_period`` of ``clk`` is 708.9 ps at SS and 419.6 ps at FF
(route-4 views).

Resets
------

Each reset is asserted low at its pin and synchronized inside the block,
so the top needs no synchronizer.

=============== ========================================= ===================================
Reset           Minimum length                            Effect
=============== ========================================= ===================================
``rst_n``       8 ``clk`` cycles and 3 ``ring_clk``       clears the core and the core's copy
                cycles                                    of the configuration
``ring_rst_n``  4 ``ring_clk`` cycles and 8 ``clk``       clears the ring
                cycles
=============== ========================================= ===================================

The two resets are independent and can be released in either order. After
a core reset alone
the core's copy of the configuration is zero, so pulse ``ring_update`` once
more to restore it (see *Brooklime-VFE interface*, Resets).

Port budgets
------------

The budgets count from the block's mean clock arrival at the registers.
The slack is that of flat timing of the views (the final netlist with its
SPEF at each corner) under the closed ``func`` constraints, with the derates
of the specification, on route-4. ``make port-budgets`` prints it. The SPEF is
the flow's extraction, which reads setup up to about 9 ps worse than the
sign-off command's own extraction (the block's worst setup at SS is +5.1 ps
in the flow and +14.5 ps at sign-off, run signoff-2).

=================== ===================== ========== ========== ========== ==========
Ports               Budget outside        Setup SS   Hold SS    Setup FF   Hold FF
=================== ===================== ========== ========== ========== ==========
point stream in     290 ps of 714         92.4 ps    84.1 ps    251.6 ps   22.9 ps
``s_axis_tready``   290 ps of 714         152.4 ps   181.9 ps   291.9 ps   83.7 ps
backbone in         360 ps of 714         9.4 ps     90.5 ps    162.2 ps   24.5 ps
backbone out        360 ps of 714         102.5 ps   129.8 ps   227.7 ps   59.4 ps
status out          360 ps of 714         104.2 ps   138.2 ps   222.5 ps   66.8 ps
ring in             4 ns of 10 ns         5185.7 ps  97.2 ps    5546.2 ps  31.6 ps
ring out            4 ns of 10 ns         5736.0 ps  177.5 ps   5863.2 ps  86.3 ps
scan in (func)      100 ps                300.9 ps   75.8 ps    444.2 ps   22.6 ps
scan out (func)     100 ps                382.7 ps   135.2 ps   488.5 ps   55.8 ps
=================== ===================== ========== ========== ========== ==========

The backbone inputs have the least setup slack at SS, at ``bb_rsp_ready``,
which passes through logic before its register. Their budget of 360 ps
outside the block is met with 9.4 ps to spare in this reading, so a top that
spends the whole budget keeps little margin there. The least hold slack at FF
is 22.6 ps, at ``scan_in[2]`` in ``func``.

Every output is driven from a register. Every data input goes to a
register, except ``bb_rsp_ready`` and the ring inputs (see *Brooklime-VFE
interface*, Ports). Hold the minimum delays at zero or more outside the block.

Configuration ring
------------------

You program the block on ``ring_clk`` as follows.

1. Wait until ``ring_busy`` is low.
2. Shift the 1968-bit configuration word in with ``ring_shift`` high, from
   bit 0 to bit 1967, one bit on ``ring_sin`` at each edge. The old contents
   come out on ``ring_sout``.
3. Raise ``ring_update`` for one edge. ``ring_busy`` rises after it.
4. Wait until ``ring_busy`` falls before you shift the next word.

An update is applied at the next sector boundary, and ``ring_busy`` stays high
until then. While it is high, ``ring_shift`` and ``ring_update`` are ignored.

Backbone port
-------------

The block offers each encoded sector with ``bb_sector_valid`` and its voxel
count, and holds the offer until the backbone pulses ``bb_sector_done``.
While a sector is offered, the backbone reads it by voxel ID through a
valid and ready request, and gets each response exactly 5 cycles later while
``bb_rsp_ready`` is high, in request order. The full rules are given in
*Brooklime-VFE interface*, Backbone port.

Scan
----

The block holds 16 chains (*Brooklime-VFE floorplan and clocking*, Scan).
Chains 0 to 14 are on ``clk``, and chain 15 is on ``ring_clk``. The scan
flop has only an inverted output, so a chain of an odd length inverts
(route-4):

============================ ============ ================= ================
Chains                       Clock        Registers         Polarity
============================ ============ ================= ================
0, 1, 3, 5, 7, 9, 11, 13     ``clk``      2,129 each        inverting
2, 4, 6, 8, 10, 12, 14       ``clk``      2,130 each        non-inverting
15                           ``ring_clk`` 1,976             non-inverting
============================ ============ ================= ================

The order of every chain is in ``vfe_scan_chains.txt``. Hold
``scan_en`` high to shift and low in function. In ``shift`` both clocks run at
200 MHz, and the tester drives and samples every port at 2 ns of the 5 ns
period, counted from the mean clock arrival. ``scan_in[c]`` and
``scan_out[c]`` of chain c stand on the west edge beside the chain's band.

To time the block in ``shift``, use ``vfe_shift_ss.lib`` at SS and
``vfe_shift_ff.lib`` at FF, derated as described in Views. A Liberty model
holds no clock period, port delay or case analysis, so your shift
constraints must set them: both clocks at 5 ns, ``scan_en`` held at 1 by
``set_case_analysis``, and the tester's 2 ns at the ports. The model's
``scan_en`` pin has no arcs. Every other port keeps its arcs in ``shift``,
because the scan flop checks its data input whatever the scan enable holds.
The shift models therefore hold the same arcs as the ``func`` models,
within 0.23 ps (views of release 1.0 and 1.0.1). Against flat timing, the
scan inputs differ by up to 2.8 ps at setup in ``shift``, as the ring ports
do, because their least setup slack there is at ``scan_in[15]`` on
``ring_clk``.

To time the block flat in ``shift`` in OpenSTA, from ``vfe.v``, the SPEF of
the corner and ``vfe_shift.sdc``, move the constant from ``scan_en`` to the
SE pins of the scan flops (``SDFH*``). OpenSTA passes no clock edge through a
clock gate whose SE pin is held at 1. With ``scan_en`` held at the port,
28,201 of the 31,958 ``clk`` registers and 1,968 of the 1,976 ``ring_clk``
registers have no clock, and 267 of the 289 timed inputs and 177 of the
266 outputs go untimed without an error. ``make check-views`` times the flat
netlist in ``shift`` in this way.

Estimates
---------

The SRAMs have typical-only timing views, derated by 10% each way at every
corner. Every figure on a path through an SRAM, the power and the static
drop are therefore estimates. No port path passes through an SRAM, but the
block's internal hold at FF does (+8.1 ps in sign-off's slack check on
route-4, with 15 ps kept at the SRAM inputs in the flow's own extraction).

What the checks of the views found
----------------------------------

``make check-views`` holds the LEF to the database and compares each model
with flat timing of the netlist and SPEF at SS and FF. For that comparison
the budgets are counted from the clock pins, because a model has no
registers inside. The model is timed in a wrapper under the same
constraints as the flat netlist, with the port drivers and the 5% derate,
as a top would time it. The difference below is the model's slack less the
flat slack, and the check allows 5 ps (views of route-4, commit ed620ee).

============= ============ ============ ============ ============
Ports         Setup SS     Hold SS      Setup FF     Hold FF
============= ============ ============ ============ ============
``func`` mode (views of release 1.0 and 1.0.1 gave the same figures)
-----------------------------------------------------------------
stream in     +0.4 ps      -0.6 ps      +0.5 ps      -0.6 ps
stream out    -1.3 ps      +0.3 ps      -0.9 ps      +0.1 ps
backbone in   +0.4 ps      -0.7 ps      +0.4 ps      -0.5 ps
backbone out  -1.4 ps      0.0 ps       -0.7 ps      +0.3 ps
status out    -1.4 ps      +0.2 ps      -0.9 ps      +0.4 ps
ring in       +2.8 ps      -3.1 ps      +2.7 ps      -3.4 ps
ring out      -3.4 ps      +2.7 ps      -3.8 ps      +3.0 ps
scan in       +0.4 ps      -0.6 ps      +0.4 ps      -0.6 ps
scan out      -0.9 ps      +0.7 ps      -0.7 ps      +2.0 ps
``shift`` mode (views of release 1.0 and of release 1.0.1)
-----------------------------------------------------------------
stream in     +0.4 ps      -0.6 ps      +0.5 ps      -0.6 ps
stream out    -1.3 ps      +0.3 ps      -0.9 ps      +0.1 ps
backbone in   +0.4 ps      -0.7 ps      +0.4 ps      -0.5 ps
backbone out  -1.4 ps      0.0 ps       -0.7 ps      +0.3 ps
status out    -1.4 ps      +0.2 ps      -0.9 ps      +0.4 ps
ring in       +2.8 ps      -3.1 ps      +2.7 ps      -3.4 ps
ring out      -3.4 ps      +2.7 ps      -3.8 ps      +3.0 ps
scan in       +2.6 ps      -0.6 ps      +2.8 ps      -0.6 ps
scan out      -0.9 ps      +0.7 ps      -0.7 ps      +2.0 ps
============= ============ ============ ============ ============

The LEF equals the database in its outline and in all 562 pins. The ring
ports differ most because the model gives ``ring_clk`` as a lumped pin of
13.7 fF, of which 11.4 fF is wire. The clock pin's driver is timed into that
lumped load at the model and into the block's RC network in flat timing, and
the two give the ring clock a different delay and slew. With the drivers of
both clock pins left out of both timings, every group agrees within 1 ps at
SS.
