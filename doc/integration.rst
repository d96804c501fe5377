Brooklime-VFE integration
=========================

Brooklime-VFE is one flat ASAP7 hard macro, ``vfe``, with 16 SRAMs and
150,750 placed cells. It is placed once per chip, in the strip between the
point aggregation DMA on its north side and the sparse-convolution backbone on
its south side. This guide gives what you need to place, supply, clock and
time it in the chip. The ports and their protocols are specified in
*Brooklime-VFE interface*, and the floorplan in *Brooklime-VFE floorplan and
clocking*.

The guide describes release 1.1, and every figure below names the run that
made it. Layout-1.1-2 is the routed layout of release 1.1, built by the flow
of commit da65853, which later commits keep unchanged. "Views" are the
hand-off views that ``make views`` writes from the finished layout. On
layout-1.1-2 ``make views`` built them and ``make check-views`` passed. The
sign-off figures come from run signoff-1.1-1, a whole ``make signoff`` in the
build of layout-1.1-2, and from run slack-1.1-2, sign-off's slack check alone
on the same layout. The record run signoff-1.1-2 and the release run
release-3 of release 1.1 rebuilt layout-1.1-2 byte for byte from clean
clones and printed SIGNOFF PASS with the same figures. The release and the
runs that support it are stated in the project's README. If your chip was
balanced to release 1.0.1, read *Moving from release 1.0.1* at the end of
this guide as well.

Views
-----

``make views`` writes the views into ``build/flow/views/`` from the final
database, and ``make check-views`` checks them. Nothing there is committed.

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

The parasitics are OpenROAD's extraction of the finished layout with the
kit's rules, which is the extraction that sign-off reads and on which the
flow's post-route repair closed the block (run repair-extraction-1). On
layout-1.1-2 the three SPEF files are the flow's ``final.spef`` byte for
byte, and differ from the extraction of sign-off run signoff-1.1-1 only in
the date in their header. The kit's extraction rules hold one RC corner, so
the three files carry the same parasitics. Both models of a corner come from
its one extraction, and each agrees with flat timing of the netlist and SPEF
within 0.9 ps (see *What the checks of the views found*). In the written
constraints every port budget counts from one register chosen near the mean
clock arrival at SS (``-reference_pin``), as ``at_mean_arrival`` resolved it
in the block's own constraints.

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

Place the block R0. A mirror about the x axis (MX) swaps the north and south
pins, which suits only a chip whose DMA lies south of the block. Keep the
top's rows and cells outside the die. The block needs no halo of its own
beyond the top's spacing rules, because its ring lies inside the die.

Pins
----

Signal pins lie on the die edge, 0.024 um wide and 0.084 um deep. The
LEF of layout-1.1-2 holds these:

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
of each ring. Both rings are closed from the power grid stage, each with a
via at every corner. The LEF of layout-1.1-2 gives these pin shapes:

=========================== ====== =====================================================
Pin                         Layer  Shape
=========================== ====== =====================================================
Straps (``VDD``, ``VSS``)   M9     0.8 um wide, from y 0.26 to 114.49 um, alternating
                                   every 14.4 um, with extra straps over macros and at
                                   column ends (44 on ``VDD``, 42 on ``VSS``)
Ring sides, west and east   M9     0.4 um wide, ``VDD`` at x 0.26 to 0.66 and 498.948 to
                                   499.348 um (y 0.26 to 114.49 um), ``VSS`` at x 1.16
                                   to 1.56 and 498.048 to 498.448 um (y 1.16 to
                                   113.59 um)
Ring sides, north and south M8     0.4 um wide, ``VDD`` at y 0.26 to 0.66 and 114.09 to
                                   114.49 um, ``VSS`` at y 1.16 to 1.56 and 113.19 to
                                   113.59 um, each one shape from the ring's west side
                                   to its east side
=========================== ====== =====================================================

There are 46 ``VDD`` and 44 ``VSS`` shapes on M9, straps and ring sides
together. Join the top's supply on the M9 straps from the bumps above them,
or by M9 straps of the top that land on them, and tie either ring from any
edge where the top's grid reaches it. The LEF's M8 obstruction leaves the
ring's M8 sides free. In release 1.0 the ``VSS`` ring's M8 sides stopped
13.9 um short of its east side, and release 1.0.1 closed them by a
metal-only ECO (*Brooklime-VFE floorplan and clocking*, Power grid).

The static drop limit is 3% of the supply for block and top together,
because the drops add. The block uses 1.45% of it on ``VDD`` and 1.46% on
``VSS`` (10.2 mV on each) at 45.74 mW in the workload, in sign-off's drop
check of run signoff-1.1-1 on layout-1.1-2, which feeds each net at its M9
pin shapes. The top's own drop to the straps must therefore stay within
1.54%. The power rests on the specification's SRAM estimates, so the power
and the drop are estimates.

Clocks
------

``clk`` (1.4 GHz, 714 ps) and ``ring_clk`` (100 MHz) are asynchronous to each
other. In ``shift`` both run at 200 MHz and stay asynchronous. Each has its
own tree inside the block, rooted at its pin. The core runs from its own copy
of the configuration, so ``ring_clk`` may stop while ``ring_busy`` is low.

Balance the top's tree to the block's insertion at the register clock pins:

================================ ============ ============ ==========================
Insertion (mean, min to max)     SS           FF           Run
================================ ============ ============ ==========================
``clk``                          343.4,       231.4,       layout-1.1-2, flat timing
                                 299.7 to     203.4 to     of the views
                                 361.5 ps     248.9 ps
``ring_clk``                     330.7,       233.9,       layout-1.1-2, flat timing
                                 320.0 to     224.5 to     of the views
                                 336.0 ps     241.7 ps
``clk`` in the model (min and    279.9 and    193.1 and    layout-1.1-2 views, at
max clock tree path)             360.4 ps     249.8 ps     zero input slew
``ring_clk`` in the model (min   307.9 and    216.5 and    layout-1.1-2 views, at
and max clock tree path)         336.9 ps     242.8 ps     zero input slew
================================ ============ ============ ==========================

The model's ``minimum_period`` of ``clk`` is 696.8 ps at SS and 420.5 ps at FF
(views of layout-1.1-2). The registers on port paths of ``clk`` stand within
24.3 ps of its mean at SS, against a limit of 30 ps (run layout-1.1-2, the
flow's clock report).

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
a core reset alone the core's copy of the configuration is zero, so pulse
``ring_update`` once more to restore it (see *Brooklime-VFE interface*, Resets).

Port budgets
------------

The budgets count from the block's mean clock arrival at the registers.
The slack is that of flat timing of the views (the final netlist with its
SPEF at each corner) under the closed ``func`` constraints, with the derates
of the specification, on layout-1.1-2. ``make port-budgets`` prints it. The
SPEF is the extraction that sign-off reads (run repair-extraction-1). On
layout-1.1-2 the flow read +17.2 ps of setup at SS and +5.3 ps of hold at
FF, and sign-off +17.217 and +5.238 ps (runs layout-1.1-2 and slack-1.1-2),
so the two agree within 0.1 ps.

=================== ===================== ========== ========== ========== ==========
Ports               Budget outside        Setup SS   Hold SS    Setup FF   Hold FF
=================== ===================== ========== ========== ========== ==========
point stream in     290 ps of 714         110.0 ps   62.0 ps    249.9 ps   21.1 ps
``s_axis_tready``   290 ps of 714         174.7 ps   166.6 ps   312.7 ps   67.1 ps
backbone in         360 ps of 714         28.9 ps    75.2 ps    163.7 ps   24.5 ps
backbone out        360 ps of 714         79.3 ps    139.1 ps   209.0 ps   64.7 ps
status out          360 ps of 714         107.3 ps   136.4 ps   231.4 ps   55.7 ps
ring in             4 ns of 10 ns         5152.4 ps  98.8 ps    5507.8 ps  31.7 ps
ring out            4 ns of 10 ns         5637.8 ps  189.2 ps   5822.6 ps  93.2 ps
scan in (func)      100 ps                306.9 ps   55.4 ps    443.8 ps   22.4 ps
scan out (func)     100 ps                389.8 ps   101.9 ps   508.1 ps   42.8 ps
=================== ===================== ========== ========== ========== ==========

The backbone inputs have the least setup slack at SS, 28.9 ps at
``bb_rsp_ready``, which passes through logic before its register. A top
that spends the whole budget of 360 ps there keeps that margin. The least
hold slack at FF is 21.1 ps, at ``s_axis_tdata[230]``, and the scan inputs
follow with 22.4 ps at ``scan_in[8]`` in ``func``.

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
(layout-1.1-2, ``vfe_scan_chains.txt``):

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
within 0.23 ps (views of release 1.0, of release 1.0.1 and of
layout-1.1-2), and they differ from flat timing as the ``func`` models do
(see *What the checks of the views found*).

To time the block flat in ``shift`` in OpenSTA, from ``vfe.v``, the SPEF of
the corner and ``vfe_shift.sdc``, move the constant from ``scan_en`` to the
SE pins of the scan flops (``SDFH*``). OpenSTA passes no clock edge through a
clock gate whose SE pin is held at 1. With ``scan_en`` held at the port,
30,577 of the 31,958 ``clk`` clock pins of registers and SRAMs and 1,968 of
the 1,976 ``ring_clk`` registers have no clock, and 273 of the 289 inputs
and 185 of the 266 outputs that the check times go untimed without an
error (OpenSTA on the views of layout-1.1-2 at SS). The pins that keep
their clock are those of the 1,389 registers on a free-running clock (run
power-table-2). ``make check-views`` times the flat netlist in ``shift``
with the constant moved, and there every clock pin has its clock.

Estimates
---------

The SRAMs have typical-only timing views, derated by 10% each way at every
corner. Every figure on a path through an SRAM, the power and the static
drop are therefore estimates. No port path passes through an SRAM. The
block's worst internal hold at FF, +5.2 ps in sign-off's slack check on
layout-1.1-2 (run slack-1.1-2), is a scan path between two encoder
registers and passes through no SRAM either. The SRAM inputs keep at least
+24.2 ps of hold at FF, above the 15 ps margin that the flow holds them to
(run layout-1.1-2, the flow's clock report on the extraction that sign-off
reads), and that figure is an estimate.

What the checks of the views found
----------------------------------

``make check-views`` holds the LEF to the database and compares each model
with flat timing of the netlist and SPEF at SS and FF. For that comparison
the budgets are counted from the clock pins, because a model has no
registers inside. The model is timed in a wrapper under the same
constraints as the flat netlist, with the port drivers and the 5% derate,
as a top would time it. The difference below is the model's slack less the
flat slack, and the check allows 5 ps (views of layout-1.1-2). The ``shift``
models gave the same differences as the ``func`` models at both corners, to
the 0.1 ps shown.

============= ============ ============ ============ ============
Ports         Setup SS     Hold SS      Setup FF     Hold FF
============= ============ ============ ============ ============
stream in     -0.1 ps      -0.1 ps      0.0 ps       -0.1 ps
stream out    -0.2 ps      -0.1 ps      -0.4 ps      -0.2 ps
backbone in   +0.1 ps      -0.3 ps      0.0 ps       -0.1 ps
backbone out  -0.7 ps      -0.3 ps      -0.3 ps      0.0 ps
status out    -0.5 ps      -0.3 ps      -0.4 ps      -0.1 ps
ring in       -0.2 ps      -0.1 ps      -0.2 ps      0.0 ps
ring out      -0.9 ps      0.0 ps       -0.5 ps      -0.4 ps
scan in       +0.1 ps      -0.2 ps      0.0 ps       -0.1 ps
scan out      -0.3 ps      -0.4 ps      -0.2 ps      -0.1 ps
============= ============ ============ ============ ============

The LEF equals the database in its outline and in all 562 pins. Every
group agrees within 0.9 ps, against 3.8 ps on the views of release 1.0.1.
There the ring ports differed most, because the model gave ``ring_clk`` as
a lumped pin of 13.7 fF, of which 11.4 fF was wire, and the pin's driver
was timed into that load at the model and into the block's RC network in
flat timing. In release 1.1 the ``ring_clk`` pin drives one buffer beside
it (*Brooklime-VFE floorplan and clocking*, Clock tree), the model gives
the pin as 1.32 fF at SS, and the ring ports agree as closely as the rest.

Moving from release 1.0.1
-------------------------

Release 1.1 keeps the outline, the signal pins, the rings and the
constraints of release 1.0.1 (commit cd76692). Its clock tree was designed
anew, and ``clk`` arrives earlier at the registers. A top balanced to
release 1.0.1 sees this change:

================================ ============ ============ ============ ============
Mean insertion (flat timing of   SS, 1.0.1    SS, 1.1      FF, 1.0.1    FF, 1.1
the views)
================================ ============ ============ ============ ============
``clk``                          362.0 ps     343.4 ps     254.6 ps     231.4 ps
``ring_clk``                     333.2 ps     330.7 ps     233.4 ps     233.9 ps
================================ ============ ============ ============ ============

The release 1.0.1 figures are those of route-4, and the release 1.1 figures
those of layout-1.1-2. ``clk`` arrives 18.6 ps earlier at SS and 23.2 ps
earlier at FF, more than the 5 ps that a top balanced to release 1.0.1
allows for, and ``ring_clk`` stays within 2.5 ps.

The port slack of *Port budgets* counts from the new mean. Against release
1.0.1's mean, each figure moves by the difference of the means. An input
loses it from setup and gains it in hold, and an output the other way round
(``ring_clk`` for the ring ports, ``clk`` for the rest):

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

All figures are in ps, from ``make port-budgets`` on layout-1.1-2. Against
release 1.0.1's mean every port keeps positive slack. The least setup slack
at SS stays at ``bb_rsp_ready`` (10.3 ps, against 9.4 ps in release 1.0.1),
and the least hold slack at FF moves to ``scan_out`` in ``func`` (19.6 ps,
against 22.6 ps at ``scan_in`` in release 1.0.1). The chain of ``ring_clk``
(chain 15) is counted with ``clk`` here. If you balance the top to release
1.1's insertion instead, the first four columns hold.

These figures changed as well:

===================================== ================== ================== ==========================
Figure                                Release 1.0.1      Release 1.1        Runs
===================================== ================== ================== ==========================
Placed cells                          152,900            150,750            route-4, layout-1.1-2
Power in the workload, TT, ``func``   54.13 mW           45.74 mW           power-table-1,
(estimate)                                                                  power-table-2
Static drop, ``VDD`` and ``VSS``      1.40% and 1.47%    1.45% and 1.46%    signoff-3, signoff-1.1-1
(estimate)
Drop left to the top                  1.53%              1.54%              the same
``VSS`` ring, M8 sides                closed by a        closed from the    ring-eco-1,
                                      metal-only ECO,    power grid stage,  repair-extraction-1 and
                                      two pin shapes     one pin shape      the LEF of layout-1.1-2
                                      each               each
``clk`` in the model, min and max     323.4 and          279.9 and          views of route-4 and of
clock tree path at SS                 367.1 ps           360.4 ps           layout-1.1-2, at zero
                                                                            input slew
The same at FF                        228.0 and          193.1 and          the same
                                      263.9 ps           249.8 ps
``minimum_period`` of ``clk`` in the  708.9 and          696.8 and          views of route-4 and of
model, SS and FF                      419.6 ps           420.5 ps           layout-1.1-2
===================================== ================== ================== ==========================

Both rings stand where they stood, and the ``VSS`` strap over the east
coordinate SRAMs now meets both M8 sides of its ring through a via (run
repair-extraction-1). Some M9 straps moved, because the floorplan stage
places the SRAM columns in proportion to each unit's cell area in the
netlist, and the gated netlist shifted the columns between the first hash
bank stack and the coordinate stacks by 0.05 to 0.7 um. The straps over
those SRAMs moved with them. Compared in the two LEFs (views of release
1.0.1 and of layout-1.1-2):

=================================== ================== ==================
M9 pin shapes                       ``VDD``            ``VSS``
=================================== ================== ==================
In release 1.0.1                    45                 44
In release 1.1                      46                 44
In the same place                   31                 29
Moved by 0.05 to 0.71 um            13                 14
Left out (x of the left edge)       106.976 um         274.5 um
New (x of the left edge)            97.018 and         265.946 um
                                    115.638 um
=================================== ================== ==================

If your bumps or top straps land on the block's M9 straps, take their
places from the LEF of release 1.1.

The models' clock tree paths moved by more than the mean, because the spread
of ``clk`` at the registers grew. At SS it ran from 347.9 to 377.2 ps in
release 1.0.1 and runs from 299.7 to 361.5 ps in release 1.1 (flat timing of
the views of route-4 and of layout-1.1-2). Take the new paths and
``minimum_period`` from the models of release 1.1 wherever the top's timing
reads them.
