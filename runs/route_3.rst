Grid via stacks with four columns
=================================

Sign-off's DRC on route-2 (see *Whole sign-off run*) found 7,647 pads of
0.480 um on M5 in the grid's via stacks. Rule M5.W.3 forbids an M5 width
that is an even multiple of the minimum width (0.024 um). The stacks from the
M2 rails and from the SRAMs' M4 pins to the M9 straps had been capped at
five cut columns to meet the M7 width limit (route-2), and five columns give
exactly 20 times the minimum on M5.

The deck's width rules on the stack layers are these:

===== ================================ =======================================
Layer Rule                             Pad width across the layer
===== ================================ =======================================
M5    M5.W.2, M5.W.3                   at most 0.480 um, not 0.048 k um
M7    M7.W.2, M7.W.3                   at most 0.640 um, not 0.064 k um
===== ================================ =======================================

The stacks are now capped at four columns (``stack_columns`` in
``flow/settings.tcl``). A scan of the grid's shapes in the database gave:

============== ============== ============== ==============
Layer          six columns    five columns   four columns
============== ============== ============== ==============
M3             0.712 um       0.484 um       0.370 um
M5             0.708 um       0.480 um       0.366 um
M7             0.716 um       0.488 um       0.374 um
============== ============== ============== ==============

The whole flow was run again from the floorplan (route-3, commit 8015c70) and judged by
partial sign-off runs, each on the route-3 layout:

================================ ================ ================
Figure                           route-2          route-3
================================ ================ ================
Setup at SS (flow's extraction)  +4.4 ps          +12.4 ps
Hold at FF (flow's extraction)   +1.4 ps          +1.2 ps
Setup at SS (sign-off's slack)   +14.5 ps         +23.3 ps
Hold at FF (sign-off's slack)    +0.8 ps          +0.4 ps
DRC markers judged (120 windows) 7,647            0
DRC, a second draw (seed 2)      --               0
Router DRC, overflow             0, 0             0, 0
SLVT share (design report)       17.1%            17.0%
Logic cells (design report)      148,914          148,993
``clk`` insertion at SS, skew    377.9, 28.0 ps   376.6, 25.1 ps
SRAM input hold at FF            +2.1 ps          +1.2 ps
Power, static drop (sign-off)    54.2 mW, 1.37%   54.3 mW, 1.44%
LVS (sign-off)                   pass             pass
================================ ================ ================

Hold at FF is the thinnest margin. In both layouts the worst hold path
runs from a data register of the backbone port into the data pins of the
coordinate SRAM of bank 3 (``u_bb_port.coord_second_data[58]`` to
``u_bb_port.memory[3].coord_memory``, +0.4 ps here, and bit 57 at +0.8 ps in
route-2). Sign-off reads that path on the SRAM's typical-only view, so its
figure is an estimate. The flow's own report of the same pins at FF gives
+1.2 ps.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1325 s   (seed 2: 1158 s)
           note: the deck ran on 120 of the die's 600 windows; --seed draws others
           note: 89988 markers lie in 19 rules that stock blocks break too,
           and are not judged
   PASS  electrical   13 of 13 items passed, 1125 s
   PASS  slack        36 of 36 items passed, 1128 s
           note: paths that touch fakeram7_256x32, fakeram7_256x34,
           fakeram_256x128 are estimates: the timing views are typical only
   PASS  routing      6 of 6 items passed, 1622 s

Not run on route-3: the whole sign-off run, so gate-level simulation,
sign-off's equivalence checks, crossings and clocks were judged on route-2
only. The flow's own equivalence check of the routed netlist and its scan
and reset checks run in CI on this layout.
