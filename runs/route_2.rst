Grid via stacks and the M7 width rule
=====================================

The first run of sign-off's DRC check on a routed layout (commit a09fac4,
RTL frozen at ce30a34) failed on one rule. The deck ran on 120 of the die's
600 windows:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1424 s
           fail rule/M7.W.2: 3869 of 'Max. horizontal width of M7 : 640nm'
           at (253.76, 38.34) in vfe, (259.48, 38.34) in vfe, ...
           note: 146670 markers lie in 22 rules that stock blocks break too,
           and are not judged

Cause
-----

Every marker was a pad of 0.716 x 0.054 um, one at each crossing of an M2
rail with an M9 strap. The grid joins the rails to the 0.8 um M9 straps with
one stacked via, and the stack fills the strap's width with six columns of
cuts at the 0.114 um pitch, so each of its pads on M3, M5 and M7 is about
0.71 um wide. M7 is a vertical layer whose width across the layer must not
exceed 0.64 um. The stacks from the SRAMs' M4 pins to M9 have the same shape.
The router's own check does not read this rule, so the flow reported 0
violations.

Fix
---

The stacks from M2 and from the SRAM pins to M9 are capped at five columns
(``stack_columns`` in ``flow/settings.tcl``), which keeps every pad at
0.488 um or less. The straps keep their width, so the drop changes only by
the resistance of one cut column in each stack. A scan of the grid's shapes
in the database, made before and after, gave:

============== ============== ============== ==============
Layer          Stack pads     Before: widest After: widest
============== ============== ============== ==============
M3             26,918         0.712 um       0.484 um
M5             48,600         0.708 um       0.480 um
M7             32,400         0.716 um       0.488 um
============== ============== ============== ==============

The whole flow was run again from the floorplan (route-2, commit 56235cc):

================================ =============== ===============
Figure                           route-1d        route-2
================================ =============== ===============
Setup at SS (flow's extraction)  +3.9 ps         +4.4 ps
Hold at FF (flow's extraction)   +2.9 ps         +1.4 ps
Router DRC, overflow             0, 0            0, 0
Logic cells (design report)      --              148,914
SLVT share                       13.6%           17.1%
Utilization                      68.6%           69.4%
``clk`` insertion at SS, skew    369.9, 38.2 ps  377.9, 28.0 ps
SRAM input hold at FF            +7.4 ps         +2.1 ps
================================ =============== ===============

The DRC check was started again on this layout but stopped to make room for
the whole sign-off run, which covers it (see *Whole sign-off run*).
