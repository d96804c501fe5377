First routed layout
===================

These are the first runs of the whole layout flow, from the synthesized
netlist to the GDS. The last ran on the RTL of commit ce30a34, the second and
third on that of 481af4e, and the first on a working tree shortly before it.
You repeat the last one with::

  make flow-final flow-gds    # stages 1 to 10 and the GDS
  make flow-reports           # clock trees at each corner, cell mix
  signoff run signoff/vfe.toml --only power,ir,grid --out build/signoff/pwr
  signoff run signoff/vfe.toml --only slack,electrical,clocks --out build/signoff/timing

In the last run synthesis gave 124,673 cells, 16 SRAMs among them, and 33,918
flops. After placement the design held 133,419 cells, and after the clock
tree, hold repair and routing 146,847 logic cells beside the fillers and
taps. A run from the netlist to the GDS takes about five minutes on 8
threads and at most 7.4 GB. Every figure that rests on the SRAMs'
typical-only views is an estimate.

Four runs decided something.

========= ================================================ ===========================
Run       Change                                           Outcome
========= ================================================ ===========================
route-1a  first run                                        1,017 router violations
route-1b  M8 straps centred between rails                  static drop 8.0%
route-1c  M9 straps at both ends of every column           11 scan-enable pins over slew
route-1d  scan-enable slew repaired, RTL of ce30a34        see below
========= ================================================ ===========================

Results of the last run
-----------------------

Setup is taken at SS and hold at FF, in the worse of the two modes, from the
flow's own estimate or extraction.

================ ========= ========= ========= ========== ========= ========
Stage            Setup     TNS       Hold      Router DRC Cells     Time
================ ========= ========= ========= ========== ========= ========
Placement        +13.5 ps  0         ideal     --         133,419   46 s
Clock tree       +12.1 ps  0         +5.0 ps   --         --        108 s
Global route     +8.2 ps   0         +5.6 ps   --         --        90 s
Detailed route   --        --        --        0          --        38 s
Extracted final  +3.9 ps   0         +2.9 ps   0          146,847   21 s
================ ========= ========= ========= ========== ========= ========

No gcell edge of the global route is short of tracks. 738 edges use part of
the quarter of their tracks that is kept in hand, by 767 tracks in all. The
kit has no antenna rules, so the antenna check finds 0. The GDS merge takes
about 30 s.

The clock trees add 1,819 buffers (1,404 for ``clk`` and 415 for
``ring_clk``), and hold repair 11,182 buffers, 7,034 after the tree and
4,148 on the global routes. The SLVT share is 13.6% of the cells against
the limit of 25%, and the utilization 68.6%.

=============================== ========== ========== ========== ==========
``clk`` after routing           SS         TT         FF         Limit
=============================== ========== ========== ========== ==========
Largest insertion               369.9 ps   302.0 ps   267.9 ps   400 at SS
Skew                            38.2 ps    35.3 ps    34.0 ps
Port registers from the mean    -9.6 ps    -7.0 ps    -5.2 ps    30
Worst register clock-pin slew   56.3 ps    44.2 ps    42.7 ps    60 at TT
SRAM input hold                 --         --         +7.4 ps    0
=============================== ========== ========== ========== ==========

The tree builder's own figures on estimated wires were 382 to 410 ps of
insertion and 28 ps of skew. The skew grows by about 10 ps in routing. The
tree varies from run to run with the placement: ``clk`` took 1,545, 2,730
and 1,404 buffers in the second, third and last runs.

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
branch of it. At every corner of the last run the SRAM clock pins lie
between 6 ps before and 15 ps after the mean of the registers.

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

The worst VSS pin of that run lies midway between two VSS straps 28.8 um
apart, among the accumulator file's written-back flags and a clock leaf
buffer, and 693 VSS pins dropped more than 10 mV. In the last run the worst
pins on both nets sit at clock leaf buffers again (15.0 mV on VDD, 10.9 mV
on VSS), and only 50 pins drop more than 10 mV. The worst drop follows the
placement of the clock tree, and the margin is small: a workload that draws
much more than 60 mW would need a finer strap pitch.

========================== ========= ========= =========== ==========
Grid                       VDD drop  VSS drop  M9 straps   Power
========================== ========= ========= =========== ==========
Pattern and column straps  8.0%      7.3%      52          53.6 mW
With end straps            1.4%      2.5%      85          53.4 mW
Last run                   2.1%      1.6%      85          52.3 mW
========================== ========= ========= =========== ==========

Scan enable slew
----------------

Sign-off's electrical check on the third run found 11 pins over the slew
limit in both modes at SS::

  fail slew/func/SS: 11 pins over; worst rebuffer13236/A 0.4169 ns (at most 0.32)

The repair at placement had rebuilt part of the ``scan_en`` tree into
inverters, and one ``INVx1`` drove 10 inverters over about 30 um, 28 fF in
all. Both modes hold ``scan_en`` constant by case analysis, and the router's
timer then leaves the slew of that tree out, so its own check read 42 ps on
the same pin. The stage on the global routes now lifts the case analysis
while it repairs slew and load, and reads the constraints again before the
timing repair. In the last run that repair resized 7 cells and added 3
buffers.

Sign-off timing
---------------

Sign-off's slack, electrical and clocks checks ran on the second, third and
last runs. The last run gives these worst slacks, in ps.

====== ====== ====== ====== ====== ====== ======
Mode   Setup  Setup  Setup  Hold   Hold   Hold
       SS     TT     FF     SS     TT     FF
====== ====== ====== ====== ====== ====== ======
func   +9.5   +110.0 +155.6 +18.8  +10.9  +1.5
shift  +2245  +2448  +2556  +18.8  +10.9  +1.5
====== ====== ====== ====== ====== ====== ======

The worst setup path runs from ``bb_req_valid`` to
``u_bb_port.request_sampled`` and the worst hold path along a scan chain in
the encoder (``u_encoder.word_group[0].bytes[17]`` to
``u_encoder.scale_pieces[59]``). The flow's own extraction read +3.9 ps of
setup and +2.9 ps of hold, close to sign-off's.

============== =========== =========== ===========
Check          route-1b    route-1c    route-1d
============== =========== =========== ===========
slack          pass        pass        pass
electrical     pass        11 pins     pass
clocks         pass        pass        pass
============== =========== =========== ===========

In the last run the clocks check reads a port skew of 8.0 ps for ``clk`` at
SS against its limit of 35.7 ps (5% of the period), 17.5 ps at worst over
both clocks, and a worst clock-pin slew of 45.1 ps at TT against 60 ps. The
check takes about an hour on this design, most of it in tracing the
exceptions between the two clocks.

Not run or not checked
----------------------

* DRC and LVS of the GDS (``--only drc,lvs``) were not run.
* The equivalence check of ``build/flow/final.v`` against the RTL was not
  run here.
* The margins are small: +9.5 ps of setup and +1.5 ps of hold at sign-off,
  and the static drop holds its 3% limit by a few millivolts.
* The clock tree and the worst drop change from run to run with the
  placement, so a new netlist can move these figures by several ps and mV.
