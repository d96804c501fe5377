First layouts of release 1.1
============================

Runs layout-1.1-1 and layout-1.1-2 built the whole flow at eight threads
from the gated RTL, with the designed clock tree, the repair on sign-off's
extraction and the grid built whole, on one branch that joined the three
(``make flow-final flow-reports check-flow check-floorplan``, about 14
minutes each, synthesis included in the first).

Layout-1.1-1
------------

Commit a9edc22 took the tree of clock-tree-2 unchanged, which had been
tuned on release 1.0.1's placed netlist. On the gated netlist the tree came
out slower, and ``make flow-reports`` failed:

.. code-block:: text

   func   clk        31942 registers, latency mean  388.9, min  370.7, max  406.5, skew  35.8 ps
   func   ring_clk    1976 registers, latency mean  368.0, min  359.2, max  373.6, skew  14.4 ps
   FAIL insertion of clk in func at slow: 406.5 ps, limit 400

``clk`` was 26.9 ps and ``ring_clk`` 34.8 ps later than release 1.0.1 at
SS. The arrivals at the trunk's outputs at SS (and FF) were 114.8 ps
(84.9 ps) after the middle buffer and 137.8 ps (98.7 ps) after the split
buffer that follows it, and ``ring_clk``'s three lead buffers took 41.9 ps
(21.3 ps) from the first one's output to the third one's. Setup read
+6.3 ps and hold +8.3 ps in the finish stage, with no router violation.

Layout-1.1-2
------------

Commit da65853 dropped the trunk's middle buffer and two of ``ring_clk``'s
three lead buffers. Every check of the flow passed:

.. code-block:: text

   func   clk        31942 registers, latency mean  343.4, min  299.7, max  361.6, skew  61.9 ps
   func   ring_clk    1976 registers, latency mean  330.8, min  320.1, max  336.0, skew  15.9 ps
   PASS port registers of clk in func at slow: 544 within -24.3 ps of the mean, limit 30
   PASS clock-pin slew of clk at typical: worst 49.1 ps over 31958 clock pins, 0 above 60 ps
   PASS SLVT share: 21207 of 150750 cells, 14.1 %, limit 25 %
   check_flow: PASS, 0 figure(s) failed

``ring_clk`` now lies within 2.5 ps of release 1.0.1's mean at SS and FF.
``clk`` moved by more than the middle buffer's own delay: its mean fell
45.5 ps at SS and 30.3 ps at FF, its earliest registers by 71 ps, and its
skew rose from 35.8 to 61.9 ps at SS, because the builder balanced the
tree below the taps anew against the shorter trunk. ``clk`` is now
18.6 ps early at SS and 23.2 ps early at FF against release 1.0.1. No
single trunk stage can fix both, since each moves SS about 1.5 times as
much as FF (run record clock-tree-1), so release 1.1 states the interface
change (integration guide, *Moving from release 1.0.1*).

================================ =============== =============== ===============
Figure                           Release 1.0.1   layout-1.1-1    layout-1.1-2
================================ =============== =============== ===============
``clk`` mean at SS / FF          362.0 / 254.6   388.9 / 261.7   343.4 / 231.4
``clk`` largest at SS            377.2           406.5 (fails)   361.6
``clk`` skew at SS               29.3            35.8            61.9
``ring_clk`` mean at SS / FF     333.2 / 233.4   368.0 / 256.9   330.8 / 233.9
Port registers from the mean     -7.3            -14.2           -24.3
Setup at SS, finish stage        +5.1            +6.3            +17.2
Hold at FF, finish stage         +8.1            +8.3            +5.3
Gate enable slack, tree stage    not reported    +1.4            +13.4
Repair after routing, cells      3,929           3,902           3,888
Repair after routing, area       229.2 um2       227.6 um2       226.8 um2
Cells                            152,900         153,384         150,750
Cell area                        24,015 um2      23,686 um2      23,515 um2
SLVT share                       15.3%           13.5%           14.1%
Router violations                0               0               0
================================ =============== =============== ===============

Times are in ps. Release 1.0.1's clock and slack figures are those of
route-4 in the flow's own report, whose setup read 9 ps under sign-off's
with the router's extraction. The release 1.1 figures come from the
extraction that gives sign-off's figure (run repair-extraction-1).

On layout-1.1-2, ``make equiv-final``, ``make scan-shift`` and ``make
reset-x`` passed, and ``make flow-gds views check-views port-budgets``
built the views and passed every check of them. Sign-off's power check on
it gave 45.74 mW (run power-table-2), under the goal of 48.7 mW, and its
slack check passed in both modes at SS, TT and FF (run slack-1.1-2):

.. code-block:: text

   setup/func/SS pass 0.017217 ns (at least 0), quantizer[0].u_quant_lane.magnitude_z[2]$_DFF_P_/QN to quantizer[0].u_quant_lane.out_valid$_DFF_P_/D
   hold/func/FF pass 0.005238 ns (at least 0), u_encoder.word_group[3].bytes[0]$_DFF_P_/QN to u_encoder.word_group[1].bytes[0]$_DFF_P_/SI

The flow's finish stage read +17.2 ps and +5.3 ps, so the flow and sign-off
agree within 0.1 ps on this layout.

Not run on either layout: the whole sign-off, so its clock, DRC, LVS,
drop and electrical checks among others. The
tree repeated at four threads (run clock-tree-2), and at eight threads
``make ci`` on a clean clone of commit 10b5d7f (run ci-9) rebuilt
layout-1.1-2's final DEF and GDS byte for byte.
