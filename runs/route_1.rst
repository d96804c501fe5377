First routed layout
===================

These are the first runs of the whole layout flow, from the synthesized
netlist to the GDS. The second and third ran on the RTL of commit 481af4e,
and the first on a working tree shortly before it. You repeat the last one
with::

  make flow-final flow-gds    # stages 1 to 10 and the GDS
  make flow-reports           # clock trees at each corner, cell mix
  signoff run signoff/vfe.toml --only power,ir,grid --out build/signoff/pwr
  signoff run signoff/vfe.toml --only slack,electrical,clocks --out build/signoff/timing

Synthesis gave 125,933 cells, 16 SRAMs among them, and 33,918 flops. After
placement the design held 134,017 cells, and after the clock tree, hold
repair and routing 148,275 logic cells beside the fillers and taps. A run
from the netlist to the GDS takes about six minutes on 8 threads and at most
7.4 GB. Every figure that rests on the SRAMs' typical-only views is an
estimate.

Three runs decided something. The first had M8 straps in the wrong place and
left 1,017 router violations. The second routed clean and closed timing, but
sign-off read 8.0% of static drop. The third added straps at the ends of the
columns.

Results of the last run
-----------------------

Setup is taken at SS and hold at FF, in the worse of the two modes, from the
flow's own estimate or extraction.

================ ========= ========= ========= ========== ========= ========
Stage            Setup     TNS       Hold      Router DRC Cells     Time
================ ========= ========= ========= ========== ========= ========
Placement        +16.9 ps  0         ideal     --         134,017   46 s
Clock tree       -34.0 ps  -316 ps   +5.1 ps   --         --        131 s
Global route     -1.4 ps   -1.4 ps   +6.1 ps   --         --        97 s
Detailed route   --        --        --        0          --        41 s
Extracted final  +2.9 ps   0         +2.5 ps   0          148,275   22 s
================ ========= ========= ========= ========== ========= ========

The repair after the clock tree stops short of zero, because it judges the
remaining steps too costly in area there. The repair on the global routes
closes most of it, and the detailed route gains the rest. No gcell edge of
the global route is short of tracks. 750 edges use part of the quarter of
their tracks that is kept in hand, by 819 tracks in all. The kit has no
antenna rules, so the antenna check finds 0. The GDS merge took 30 s.

The clock trees add 3,180 buffers (2,730 for ``clk`` and 450 for
``ring_clk``), and hold repair 11,025 buffers, 7,275 after the tree and
3,750 on the global routes. The SLVT share is 15.8% of the cells against
the limit of 25%, and the utilization 69.2%.

=============================== ========== ========== ========== ==========
``clk`` after routing           SS         TT         FF         Limit
=============================== ========== ========== ========== ==========
Largest insertion               366.2 ps   298.9 ps   267.7 ps   400 at SS
Skew                            35.4 ps    36.9 ps    43.8 ps
Port registers from the mean    -10.4 ps   -6.8 ps    -6.3 ps    30
Worst register clock-pin slew   51.4 ps    44.6 ps    41.6 ps    60 at TT
SRAM input hold                 --         --         +7.1 ps    0
=============================== ========== ========== ========== ==========

The tree builder's own figures on estimated wires were 370 to 392 ps of
insertion and 22 ps of skew. The skew rose after routing, and the tree came
out larger than in the earlier runs (1,545 buffers for ``clk`` in the
second), so the tree varies from run to run with the placement.

Clock buffers
-------------

A first tree of LVT ``BUFx12f`` buffers on the placed design reached 464 to
496 ps of insertion at SS, over the limit of 400 ps. The trunk from the west
edge to the middle of the strip took three stages of 63 to 73 ps each, and
the tree was 9 to 11 levels deep. SLVT buffers of the same sizes gave the
same structure with faster stages.

============================ ================ ============ ===============
Clock buffers                Insertion at SS  Skew         Worst leaf slew
============================ ================ ============ ===============
LVT ``BUFx12f``, ``BUFx24``  464 to 496 ps    31.9 ps      68.0 ps
LVT, three sizes, 80 ps aim  436 to 463 ps    26.0 ps      55.6 ps
SLVT ``BUFx12f``, ``BUFx24`` 347 to 369 ps    22.0 ps      59.8 ps
============================ ================ ============ ===============

These are the tree builder's own figures, on estimated wires. The SLVT tree
was kept.

The SRAM clock pins came out on the register tree without any change to
the netlist, since the tree builder takes each wrapper's clock gate as a
branch of it. At every corner the SRAM clock pins lie between 12 ps before
and 8 ps after the mean of the registers.

M8 straps
---------

The first run had M8 straps of 0.08 um meant to lie midway between two
rails, and the router left 1,017 violations, all in the supply grid::

  Violations left: 812 Cut Spacing on V8, 205 Metal Spacing on M8.
    8 at ( 232.41 7.58 ) - ( 233.15 7.63 ): pins or wires hemmed in by obstructions or supply wires

The straps were found at 7.615 to 7.695 um, not at 7.655 to 7.735 um as
intended, because the grid generator takes the offset of an M8 strap to its
centre line. Each strap therefore stood 0.035 um from the M8 pad of the
stack below it and 0.055 um from its V8 cuts. With the offset at half a row
the straps lie midway, and the router leaves no violation.

======================== ================= ==========
M8 strap offset          Router violations Grid check
======================== ================= ==========
0.095 um (edge assumed)  1,017             passed
0.135 um (centre)        0                 passed
======================== ================= ==========

Scan enable names
-----------------

The first sign-off power run stopped in the gate simulation::

  ERROR: Cannot add cell `\scan_enable_0_0' because a signal with the same name was already created

The scan stitch named each ``scan_en`` buffer and the net it drives alike,
which a Verilog netlist cannot hold. The buffers now carry the suffix
``_buffer``. The layout was otherwise the same, to the picosecond.

Static drop
-----------

Sign-off's power and drop checks on the second run gave 53.6 mW in the
workload and failed the drop limit on both nets::

  fail drop/VDD: 7.9981 % (at most 3), 56 mV at clkbuf_leaf_5_clk (156.168, 59.67)
  fail drop/VSS: 7.3454 % (at most 3), 51.4 mV at _155898_ (76.14, 15.66)

The mean drop over all supply pins was 1.3 mV, and no pin more than 14 um
from a VDD strap dropped over 2.5 mV on average. The 919 pins over 21 mV
all stood at the ends of rails beside a macro. The row at y = 59.4 um runs
from 155.6 um, beside a record SRAM, to 228.4 um. The VDD strap next to its
west end stood over the SRAM's halo at 153 um and did not cross the rail,
so the rail was fed from 182 um alone, 26 um from its end. The worst VSS
pin had the same cause at the west side of a hash bank stack. The grid now
puts a strap of each net within 7.2 um of both ends of every column, and
the third run passed the drop check::

  pass drop/VDD: 1.4227 % (at most 3), 9.96 mV at clkbuf_leaf_6_clk (191.862, 65.61)
  pass drop/VSS: 2.473 % (at most 3), 17.3 mV at clkbuf_leaf_129_clk (298.944, 95.04)

The worst VSS pin now lies midway between two VSS straps 28.8 um apart,
among the accumulator file's written-back flags and a clock leaf buffer.
693 VSS pins drop more than 10 mV, all between x = 210 um and 310 um. The
margin is small, and a workload that draws more than about 65 mW would
need a finer strap pitch there.

========================== ========= ========= =========== ==========
Grid                       VDD drop  VSS drop  M9 straps   Power
========================== ========= ========= =========== ==========
Pattern and column straps  8.0%      7.3%      52          53.6 mW
With end straps            1.4%      2.5%      85          53.4 mW
========================== ========= ========= =========== ==========

Sign-off timing
---------------

SIGNOFF_TIMING

Not run or not checked
----------------------

* DRC and LVS of the GDS (``--only drc,lvs``) were not run.
* The equivalence check of ``build/flow/final.v`` against the RTL was not
  run.
* The margins are small: +2.9 ps of setup and +2.5 ps of hold in the flow's
  own extraction.
