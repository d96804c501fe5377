Brooklime-VFE integration
=========================

Brooklime-VFE is one flat ASAP7 hard macro, ``vfe``, with 16 SRAMs and
151,219 placed cells (layout-1.2-5). It is placed once per chip, in the
strip between the point aggregation DMA on its north side and the
sparse-convolution backbone on its south side. This guide gives what you
need to place, supply, clock and time it in the chip. The ports and their
protocols are specified in *Brooklime-VFE interface*, and the floorplan in
*Brooklime-VFE floorplan and clocking*.

The guide describes release 1.2, and every figure below names the run that
made it. Release 1.2 changes only the width of the configuration core's
sector count (specification, *Configuration updates*). Layout-1.2-5 is the
routed layout of release 1.2, built from the sources of commit ae52fa6 by
the flow of commit bd94655, which later commits keep unchanged. "Views" are
the hand-off views that ``make views`` writes from the finished layout. On
layout-1.2-5 ``make views`` built them and ``make check-views`` passed. The
slack figures of sign-off come from its slack check on layout-1.2-5 in run
check-1.2-5, and the drop and the power from run signoff-1.2-1, a whole
``make signoff RECORD=1`` on a clean clone of commit d1f34b2, which rebuilt
layout-1.2-5 byte for byte. The release and the runs that support it are
stated in the project's README. If your chip was balanced to release 1.1 or
1.0.1, read *Moving from release 1.1* at the end of this guide as well.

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
layout-1.2-5 the three SPEF files are the flow's ``final.spef`` byte for
byte, and differ from the extraction of run check-1.2-5 only in the date in
their header. The kit's extraction rules hold one RC corner, so the three
files carry the same parasitics. Both models of a corner come from its one
extraction, and each agrees with flat timing of the netlist and SPEF within
0.7 ps (see *What the checks of the views found*). In the written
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
LEF of layout-1.2-5 holds these:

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
via at every corner. The LEF of layout-1.2-5 gives these pin shapes:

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
ring's M8 sides free.

The static drop limit is 3% of the supply for block and top together,
because the drops add. The block uses 1.41% of it on ``VDD`` and 1.48% on
``VSS`` (9.9 mV and 10.3 mV) at 45.85 mW in the workload, in sign-off's drop
check of run signoff-1.2-1, which feeds each net at its M9 pin shapes. The
top's own drop to the straps must therefore stay within 1.52%. The power
rests on the specification's SRAM estimates, so the power and the drop are
estimates.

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
``clk``                          347.9,       236.3,       layout-1.2-5, flat timing
                                 317.9 to     214.4 to     of the views
                                 378.0 ps     260.0 ps
``ring_clk``                     363.1,       263.2,       layout-1.2-5, flat timing
                                 343.2 to     246.7 to     of the views
                                 371.9 ps     271.0 ps
``clk`` in the model (min and    300.8 and    205.6 and    views of layout-1.2-5, at
max clock tree path)             377.6 ps     261.1 ps     zero input slew
``ring_clk`` in the model (min   329.8 and    238.6 and    views of layout-1.2-5, at
and max clock tree path)         371.2 ps     273.0 ps     zero input slew
================================ ============ ============ ==========================

The model's ``minimum_period`` of ``clk`` is 697.1 ps at SS and 416.3 ps at FF
(views of layout-1.2-5). The registers on port paths of ``clk`` stand within
27.4 ps of its mean at SS, against a limit of 30 ps (layout-1.2-5, the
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
of the specification, on layout-1.2-5. ``make port-budgets`` prints it. The
SPEF is the extraction that sign-off reads (run repair-extraction-1). On
layout-1.2-5 the flow read +16.9 ps of setup at SS and +6.1 ps of hold at
FF, and sign-off +16.962 and +6.030 ps (runs layout-1.2-5 and check-1.2-5),
so the two agree within 0.1 ps.

=================== ===================== ========== ========== ========== ==========
Ports               Budget outside        Setup SS   Hold SS    Setup FF   Hold FF
=================== ===================== ========== ========== ========== ==========
point stream in     290 ps of 714         72.7 ps    67.4 ps    242.8 ps   15.4 ps
``s_axis_tready``   290 ps of 714         166.8 ps   171.9 ps   301.8 ps   77.1 ps
backbone in         360 ps of 714         24.1 ps    50.8 ps    159.2 ps   18.8 ps
backbone out        360 ps of 714         86.9 ps    131.2 ps   214.2 ps   63.0 ps
status out          360 ps of 714         109.1 ps   130.5 ps   227.6 ps   51.6 ps
ring in             4 ns of 10 ns         5115.3 ps  113.1 ps   5492.2 ps  33.9 ps
ring out            4 ns of 10 ns         5720.7 ps  211.2 ps   5859.9 ps  94.4 ps
scan in (func)      100 ps                290.7 ps   70.5 ps    442.7 ps   21.2 ps
scan out (func)     100 ps                359.3 ps   119.0 ps   492.4 ps   48.4 ps
=================== ===================== ========== ========== ========== ==========

The backbone inputs have the least setup slack at SS, 24.1 ps at
``bb_rsp_ready``, which passes through logic before its register. A top
that spends the whole budget of 360 ps there keeps that margin. The least
hold slack at FF is 15.4 ps, at ``s_axis_tdata[114]``, and the backbone
inputs follow with 18.8 ps at ``bb_req_id[1]``.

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
(views of layout-1.2-5, ``vfe_scan_chains.txt``):

============================ ============ ================= ================
Chains                       Clock        Registers         Polarity
============================ ============ ================= ================
0, 7                         ``clk``      2,129 each        inverting
1 to 6, 8 to 14              ``clk``      2,130 each        non-inverting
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
within 0.22 ps (views of layout-1.2-5), and they differ from flat timing as
the ``func`` models do (see *What the checks of the views found*).

To time the block flat in ``shift`` in OpenSTA, from ``vfe.v``, the SPEF of
the corner and ``vfe_shift.sdc``, move the constant from ``scan_en`` to the
SE pins of the scan flops (``SDFH*``). OpenSTA passes no clock edge through a
clock gate whose SE pin is held at 1. With ``scan_en`` held at the port,
30,577 of the 31,964 ``clk`` clock pins of registers and SRAMs and 1,968 of
the 1,976 ``ring_clk`` registers have no clock, and 274 of the 289 inputs
and 185 of the 266 outputs that the check times go untimed without an
error (OpenSTA on the views of layout-1.2-5 at SS). The 1,395 pins that
keep their clock are those of registers on a free-running clock.
``make check-views`` times the flat netlist in ``shift``
with the constant moved, and there every clock pin has its clock.

Estimates
---------

The SRAMs have typical-only timing views, derated by 10% each way at every
corner. Every figure on a path through an SRAM, the power and the static
drop are therefore estimates. No port path passes through an SRAM. The
block's worst internal hold at FF, +6.0 ps in sign-off's slack check on
layout-1.2-5 (run check-1.2-5), is a scan path between two registers of the
encoder and passes through no SRAM either. The SRAM inputs keep at least
+20.9 ps of hold at FF, above the 15 ps margin that the flow holds them to
(layout-1.2-5, the flow's clock report on the extraction that sign-off
reads), and that figure is an estimate.

What the checks of the views found
----------------------------------

``make check-views`` holds the LEF to the database and compares each model
with flat timing of the netlist and SPEF at SS and FF. For that comparison
the budgets are counted from the clock pins, because a model has no
registers inside. The model is timed in a wrapper under the same
constraints as the flat netlist, with the port drivers and the 5% derate,
as a top would time it. The difference below is the model's slack less the
flat slack, and the check allows 5 ps (views of layout-1.2-5). The ``shift``
models gave the same differences as the ``func`` models at both corners, to
the 0.1 ps shown, except the setup of the scan outputs at FF, which reads
-0.4 ps in ``shift``.

============= ============ ============ ============ ============
Ports         Setup SS     Hold SS      Setup FF     Hold FF
============= ============ ============ ============ ============
stream in     +0.1 ps      -0.2 ps      0.0 ps       -0.2 ps
stream out    -0.4 ps      -0.1 ps      -0.1 ps      -0.2 ps
backbone in   -0.1 ps      -0.1 ps      -0.1 ps      -0.1 ps
backbone out  -0.7 ps      -0.3 ps      -0.5 ps      0.0 ps
status out    -0.2 ps      -0.3 ps      -0.5 ps      0.0 ps
ring in       -0.5 ps      -0.1 ps      -0.1 ps      0.0 ps
ring out      -0.4 ps      -0.3 ps      -0.5 ps      -0.3 ps
scan in       +0.2 ps      -0.2 ps      0.0 ps       0.0 ps
scan out      -0.6 ps      -0.3 ps      -0.2 ps      -0.1 ps
============= ============ ============ ============ ============

The LEF equals the database in its outline and in all 562 pins, and every
group agrees within 0.7 ps. The ``ring_clk`` pin drives one buffer beside
it (*Brooklime-VFE floorplan and clocking*, Clock tree), and the model
gives the pin as 1.33 fF at SS.

Moving from release 1.1
-----------------------

Release 1.2 keeps the outline, the rings and the constraints of release
1.1 (commit f5e096e), and its floorplan stage places every signal pin where
release 1.1 has it. The block was placed and routed again on the new
netlist, so the clock trees, some SRAM columns and some M9 straps changed.

The signal pins were compared in the LEFs of both releases (views of
layout-1.1-2 and of layout-1.2-5) and in their final DEFs. All 560 have the
same layer, rectangle, direction and use in both LEFs, and the same place
and orientation in both DEFs, where release 1.2 marks them ``FIXED``. The
chip's routes to the DMA, the backbone and the west pins can stay as drawn
for release 1.1.

Both clocks arrive later at the registers, and a top balanced to release
1.1 sees this change:

================================ ============ ============ ============ ============
Mean insertion (flat timing of   SS, 1.1      SS, 1.2      FF, 1.1      FF, 1.2
the views)
================================ ============ ============ ============ ============
``clk``                          343.4 ps     347.9 ps     231.4 ps     236.3 ps
``ring_clk``                     330.7 ps     363.1 ps     233.9 ps     263.2 ps
================================ ============ ============ ============ ============

The release 1.1 figures are those of layout-1.1-2, and the release 1.2
figures those of layout-1.2-5. ``clk`` arrives 4.5 ps later at SS and 4.9 ps
later at FF, within the 5 ps that a top balanced to release 1.1 allows for.
``ring_clk`` arrives 32.4 ps and 29.3 ps later.

The port slack of *Port budgets* counts from the new mean. Against release
1.1's mean, each figure moves by the difference of the means of the port's
own clock. Because the block's clocks now arrive later, an input gains it in
setup and loses it from hold, and an output the other way round. The ring
ports and scan chain 15 are on ``ring_clk``, and the other ports on
``clk``:

=================== ========= ========= ========= ========= ========= ========= ========= =========
Ports               Setup SS  Hold SS   Setup FF  Hold FF   Setup SS  Hold SS   Setup FF  Hold FF
                    new mean  new mean  new mean  new mean  1.1       1.1       1.1       1.1
=================== ========= ========= ========= ========= ========= ========= ========= =========
point stream in     72.7      67.4      242.8     15.4      77.2      62.9      247.7     10.5
``s_axis_tready``   166.8     171.9     301.8     77.1      162.3     176.4     296.9     82.0
backbone in         24.1      50.8      159.2     18.8      28.6      46.3      164.1     13.9
backbone out        86.9      131.2     214.2     63.0      82.4      135.7     209.3     67.9
status out          109.1     130.5     227.6     51.6      104.6     135.0     222.7     56.5
ring in             5115.3    113.1     5492.2    33.9      5147.7    80.7      5521.5    4.6
ring out            5720.7    211.2     5859.9    94.4      5688.3    243.6     5830.6    123.7
scan in (func)      290.7     70.5      442.7     21.2      295.2     66.0      447.6     -5.9
scan out (func)     359.3     119.0     492.4     48.4      354.8     123.5     487.5     53.3
=================== ========= ========= ========= ========= ========= ========= ========= =========

All figures are in ps, from ``make port-budgets`` on layout-1.2-5, moved
port by port. Against release 1.1's mean every ``clk`` port keeps positive
slack, the least being 10.5 ps of hold at FF at ``s_axis_tdata[114]``. The
``ring_clk`` ports do not. ``scan_in[15]`` misses hold at FF by 5.9 ps, and
the ring inputs keep 4.6 ps at ``ring_update``. A top balanced to release
1.1 can therefore keep its ``clk`` tree, but must balance ``ring_clk`` again
to the insertion of release 1.2. The ring ports and chain 15 then have the
slack of the first four columns.

These figures changed as well:

===================================== ================== ================== ==========================
Figure                                Release 1.1        Release 1.2        Runs
===================================== ================== ================== ==========================
Placed cells                          150,750            151,219            layout-1.1-2, layout-1.2-5
Power in the workload, TT, ``func``   45.74 mW           45.85 mW           power-table-2,
(estimate)                                                                  signoff-1.2-1
Static drop, ``VDD`` and ``VSS``      1.45% and 1.46%    1.41% and 1.48%    signoff-1.1-1,
(estimate)                                                                  signoff-1.2-1
Drop left to the top                  1.54%              1.52%              the same
``clk`` in the model, min and max     279.9 and          300.8 and          views of layout-1.1-2 and
clock tree path at SS                 360.4 ps           377.6 ps           of layout-1.2-5, at zero
                                                                            input slew
The same at FF                        193.1 and          205.6 and          the same
                                      249.8 ps           261.1 ps
``ring_clk`` in the model, min and    307.9 and          329.8 and          the same
max clock tree path at SS             336.9 ps           371.2 ps
The same at FF                        216.5 and          238.6 and          the same
                                      242.8 ps           273.0 ps
``minimum_period`` of ``clk`` in the  696.8 and          697.1 and          views of layout-1.1-2 and
model, SS and FF                      420.5 ps           416.3 ps           of layout-1.2-5
Port registers of ``clk`` from the    24.3 ps            27.4 ps            layout-1.1-2 and
mean at SS                                                                  layout-1.2-5, the flow's
                                                                            clock report
Scan chains of 2,129 registers,       0, 1, 3, 5, 7, 9,  0, 7               views of layout-1.1-2 and
inverting (the other ``clk`` chains   11, 13                                of layout-1.2-5
hold 2,130)
===================================== ================== ================== ==========================

The models' clock tree paths of ``clk`` moved by more than the mean,
because the earliest and latest registers moved further than the rest. At
SS the registers' insertion ran from 299.7 to 361.5 ps in release 1.1 and
runs from 317.9 to 378.0 ps in release 1.2 (flat timing of the views of
layout-1.1-2 and of layout-1.2-5). Take the paths and ``minimum_period``
from the models of release 1.2 wherever the top's timing reads them, and
the chains' polarity from its ``vfe_scan_chains.txt``.

Both rings and their M8 sides stand where they stood. The second hash
bank stack and the four accumulator record SRAMs moved 0.324 to 0.378 um
west (final DEFs of layout-1.1-2 and layout-1.2-5), because the floorplan
stage places the SRAM columns in proportion to each unit's cell area in
the netlist. The straps over them moved with them, and some straps at
column ends took new places. Compared in the two LEFs (views of
layout-1.1-2 and of layout-1.2-5):

=================================== ================== ==================
M9 pin shapes                       ``VDD``            ``VSS``
=================================== ================== ==================
In release 1.1                      46                 44
In release 1.2                      46                 44
In the same place                   35                 33
Moved west by 0.324 to 0.378 um     8                  9
Left out (x of the left edge)       97.018, 115.638    100.218 and
                                    and 255.286 um     258.486 um
New (x of the left edge)            99.840, 107.300    96.960 and
                                    and 258.162 um     255.282 um
=================================== ================== ==================

If your bumps or top straps land on the block's M9 straps, take their
places from the LEF of release 1.2.

If your chip was balanced to release 1.0.1, its means were 362.0 ps of
``clk`` and 333.2 ps of ``ring_clk`` at SS, and 254.6 and 233.4 ps at FF
(route-4, flat timing of the views). Release 1.2's ``clk`` arrives 14.1 ps
earlier at SS and 18.3 ps earlier at FF, and its ``ring_clk`` 29.9 ps and
29.8 ps later. Move each figure of *Port budgets* by the difference of the
means by the rule above, with the sign reversed where the clock arrives
earlier. Against those means ``scan_in[15]`` misses hold at FF by 6.4 ps,
and the ring inputs keep 4.1 ps of hold at FF, so balance ``ring_clk`` again
to release 1.2. The ``clk`` ports keep positive slack, the least being
10.0 ps of setup at SS at ``bb_rsp_ready``.
