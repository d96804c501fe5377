Post-route repair and SRAM hold margin
======================================

Route-3 met hold at FF by +0.4 ps in sign-off's slack check and by +1.2 ps
in the flow's own extraction. The worst path ran from
``u_bb_port.coord_second_data[58]`` into ``wd_in[26]`` of the coordinate
SRAM of bank 3. The flow repaired hold to 5 ps at the clock tree and at
global route, and detailed routing took most of that away.

Cause
-----

The clock report now lists each SRAM's clock arrival against the registers
that launch into it and capture from it. On route-3 at FF every SRAM clock
pin lay within 10 ps of both means (for bank 3's coordinate SRAM, 1.8 ps
early against its launching registers). The tree was balanced. The SRAM view
asks for 50 ps of hold at every corner, and the path had one hold buffer:

.. code-block:: text

   234.2 ^ u_bb_port.coord_second_data[58]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   273.6 ^ u_bb_port.coord_second_data[58]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   313.8 v hold28625/Y (HB1xp67_ASAP7_75t_SL)
   314.3 v u_bb_port.memory[3].coord_memory.macro/wd_in[26] (fakeram7_256x32)
   268.2 ^ u_bb_port.memory[3].coord_memory.macro/clk (fakeram7_256x32)
     8.0   clock uncertainty
   -13.0   clock reconvergence pessimism
    50.0   library hold time
     1.2   slack (MET)

The 34 ps between the two clock pins is mostly the 5% derates on about
260 ps of tree, which reconvergence gives back only in part.

Fix
---

* A post-route repair stage (``flow/10_eco.tcl``) times the routed design
  on extracted wires in every scene, repairs setup to 5 ps and hold to 5 ps,
  legalizes the new cells, and routes what changed incrementally. Fill and
  the final views moved to ``flow/11_finish.tcl``.
* The SRAM inputs keep 15 ps of hold (see the floorplan document, *Timing
  margins*). While timing is repaired at the tree, at global route and after
  routing, each SRAM clock pin gets a hold uncertainty of 18 ps.

The whole flow was run again from the floorplan on commit ed620ee
(route-4). The post-route stage added 3,929 hold buffers, found no setup
miss, and the router finished with 0 violations.

Results
-------

================================ ================ ================
Figure                           route-3          route-4
================================ ================ ================
Setup at SS (flow's extraction)  +12.4 ps         +5.1 ps
Hold at FF (flow's extraction)   +1.2 ps          +8.1 ps
SRAM input hold at FF (flow)     +1.2 ps          +22.7 ps
Setup at SS (sign-off's slack)   +23.3 ps         +14.5 ps
Hold at FF (sign-off's slack)    +0.4 ps          +8.1 ps
Router DRC                       0                0
DRC markers judged (120 windows) 0                0
Logic cells (design report)      148,993          152,900
SLVT share (design report)       17.0%            15.3%
Utilization                      69.9%            69.8%
``clk`` insertion at SS, skew    376.6, 25.1 ps   377.2, 29.3 ps
================================ ================ ================

Sign-off's slack, electrical, routing, LVS and DRC checks passed on route-4
in partial runs (``--only slack,electrical,clocks`` and ``--only
drc,lvs,routing,antenna``). Antenna is not applicable, since the kit has
no antenna rules. DRC judged one draw of 120 of the 600 windows (the
default seed). No other seed was run on route-4, and the whole run was not
made on it.

Sign-off's lines on route-4, from the two partial runs:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1016 s
   PASS  slack        36 of 36 items passed, 1020 s
   PASS  lvs          7 of 7 items passed, 292 s
   PASS  routing      6 of 6 items passed, 952 s
   PASS  drc          3 of 3 items passed, 1792 s
           note: the deck ran on 120 of the die's 600 windows; --seed draws others
   N/A   antenna      the kit has no antenna rules

The worst slack in the slack check's reports is +14.5 ps of setup in
``func`` at SS and +8.1 ps of hold in both modes at FF. The clocks check of
the first run had not ended when this record was written, and a DRC draw
with seed 2 was still running. Neither result is counted here.

``runs/layout_routed.png`` is drawn by ``make flow-picture-routed`` from
route-4's final DEF (commit ed620ee) and the region spans of its floorplan
report. It shows the SRAMs, the unit regions and the signal pins over the
signal wires of M2 to M7. The supplies are left out.

Setup at SS fell by 8.8 ps in sign-off's reading. Every earlier stage now
also pads the SRAM inputs, and the route differs from route-3 from the tree
on. The margin of 5 ps still holds.

Repeatable runs
---------------

Every stage runs with eight threads. The clock tree stage was run three
times from one placed database (``build/flow``, ``build/cts-a`` and
``build/cts-b``, each from the same ``6_detail_place.odb``). The three
``7_clock_tree.odb`` files are byte for byte the same (SHA-256
``a8fff95d...``), with 3,202 tree buffers each and the same slack (setup
+9.1 ps, hold +5.5 ps on the placement's estimate).

Views
-----

``make views`` built every hand-off view of route-4, and ``make
check-views`` ran on them. The LEF equals the database (outline and all 562
pins). The Liberty check failed at both corners, as on route-3:

.. code-block:: text

   FAIL stream_out    at slow    setup model  -206.8 flat  -236.0 (+29.2), hold model   545.5 flat   517.5 (+28.0) ps, within 5
   FAIL backbone_in   at slow    setup model   404.3 flat   397.9 ( +6.5), hold model  -251.1 flat  -245.1 ( -6.0) ps, within 5
   FAIL ring_out      at fast    setup model  5629.1 flat  5615.4 (+13.7), hold model   320.8 flat   301.4 (+19.4) ps, within 5
   PASS scan_in       at fast    setup model   719.9 flat   716.5 ( +3.5), hold model  -216.8 flat  -214.1 ( -2.7) ps, within 5

The check compared unlike things. The model writer keeps the session's
derates in the setup, hold and period checks but writes the clock-to-output
arcs and the clock tree paths underated. Two models written from one SS
session, with and without the derates, differ only in those checks. Models
written with and without the data inputs' driving cells are the same, so
the model holds no input driver, and its checks take the pin's slew
instead. The wrapper had dropped the derates and the data inputs' drivers,
on the belief that the model held both. The outputs therefore read 5%
optimistic, and the inputs missed the driver's delay.

The wrapper now keeps the constraints' 5% derate and every port driver, as a
top would, and drops only the lines that name cells or pins inside the block
(the SRAMs' derate among them). The views themselves are unchanged, byte for
byte. Each change alone mends its own side at SS:

============================ ============== ============== ============== ==============
Wrapper                      stream out     backbone in    ring in        ring out
                             setup, hold    setup, hold    setup, hold    setup, hold
============================ ============== ============== ============== ==============
neither (before)             +29.2, +28.0   +6.5, -6.0     +8.8, -6.3     +25.3, +28.9
drivers only                 +29.2, +28.0   +1.0, 0.0      +4.2, -1.8     +25.3, +28.9
derate only                  -1.3, +0.3     +5.9, -6.6     +7.5, -7.6     -3.4, +2.7
both (after)                 -1.3, +0.3     +0.4, -0.7     +2.8, -3.1     -3.4, +2.7
============================ ============== ============== ============== ==============

After the change every group passes at both corners, within 1.4 ps but for
the ring ports (3.8 ps at most). That remainder comes from the clock pins'
driving cell, which the wrapper times into the model's lumped ``ring_clk``
pin (13.7 fF) and flat timing into the RC network. With those two lines
left out of both timings every group agrees within 1 ps at SS. The
self-test moves one LEF pin and shifts the clock-to-output arcs of
``s_axis_tready`` by 10 ps in the SS model, and the check caught both:

.. code-block:: text

   FAIL pin shapes and layers equal the database's: 1 differ {bb_rsp_valid}
   FAIL stream_out    at slow    setup model  -247.8 flat  -236.0 (-11.8), hold model   527.3 flat   517.5 ( +9.8) ps, within 5

Not run
-------

The whole sign-off run, power and drop, more DRC draws, and the clock check
of sign-off on route-4. The flow's own clock report stands in for it here.
