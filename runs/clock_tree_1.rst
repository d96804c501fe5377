Designed clock tree for release 1.1
===================================

Release 1.0.1 left the clock tree to the builder. It drove ``clk`` from a
``BUFx24`` at the pin through 3,202 SLVT buffers, nearly all ``BUFx12f``,
one for every 11 registers. At sign-off the clock network took 11.02 mW of
54.13 mW, and the builder placed the clock gates high in the tree, 185 ps
ahead of the last register. Release 1.1 replaces it with a trunk of its
own, four taps, clock gates at the middle of their registers and small
buffers below the taps. The floorplan document, *Clock tree*, describes the
result. This record gives the runs that decided it.

Trials at the clock tree stage
------------------------------

Each trial built the stage from release 1.0.1's placed database (sha256
da8c2ef6...) at four threads and was judged by the clock report on
placement parasitics at SS, FF and TT, with the workload's power at TT.
Release 1.0.1's own clock tree stage reads 405.1 ps of mean insertion at
SS, 286.6 ps at FF and 11.38 mW of clock network power by the same
measure.

* Given the tap nets with ``-clk_nets``, the builder balanced each net on
  its own. With eight taps the register means of the taps spread from
  430 ps to 498 ps at SS, and building the gated trees first only balanced
  each tap inside. The trunk is therefore held with ``dont_touch`` and the
  builder runs on the whole clock.
* Held by its cells alone, the trunk was buffered again by the builder,
  which put its own buffers on the trunk's nets. Holding the nets as well
  kept the trunk as laid out.
* With SLVT buffers alone below the taps, free registers arrived up to
  30 ps ahead of gated ones (skew 50.7 ps at SS). With LVT buffers alone
  the skew was 23.1 ps, but the mean at SS rose 10 ps over release
  1.0.1's. LVT ``BUFx2`` and ``BUFx3`` now serve only as delays.
* The clock network's power came to 7.2 to 10.9 mW across the trials, and
  to 8.2 mW in the configuration that was routed first.

Clock-tree-1
------------

Commit 6119e5f was routed through with ``make flow-final flow-reports``
at ``FLOW_THREADS=4``. Its tree stage matched release 1.0.1's insertion
within 3.9 ps at SS and 6.3 ps at FF, but once routed the insertion had
moved:

.. code-block:: text

   func   clk        31942 registers, latency mean  376.7, min  361.2, max  392.4, skew  31.2 ps
   func   ring_clk    1976 registers, latency mean  326.7, min  311.9, max  355.9, skew  44.0 ps
   func   clk        31942 registers, latency mean  257.2, min  241.0, max  269.5, skew  28.4 ps
   func   ring_clk    1976 registers, latency mean  217.7, min  205.1, max  227.6, skew  22.5 ps

The first two lines are at SS, the last two at FF. ``clk`` arrived
14.7 ps late at SS. The tree stage prices the trunk by the layers that it
will be routed on, so the estimate already holds most of the trunk's wire.
From the tree stage to the routed design the mean of ``clk`` fell by
32.3 ps at SS and 23.1 ps at FF, against 43.0 ps and 32.0 ps for release
1.0.1's tree. Matching release 1.0.1's estimate was the wrong aim.
``ring_clk`` arrived 15.7 ps early at FF. It had been built gate by gate
from small SLVT buffers, and its port registers stood 29.2 ps from the mean
at SS, against a limit of 30 ps.

Clock-tree-2
------------

Commit b3e1c1f aims at the routed figures with the offsets measured on
clock-tree-1. The trunk gains a repeater halfway to the middle and a
second buffer at the middle, the builder takes SLVT buffers with LVT ones
only as delays, and ``ring_clk`` goes back to release 1.0.1's cells behind
three LVT ``BUFx6f`` at its pin. The stage was routed through in the same
way.

============================== =============== =============== ===============
Figure                         Release 1.0.1   clock-tree-1    clock-tree-2
============================== =============== =============== ===============
``clk`` mean at SS             362.1 ps        376.7 ps        364.9 ps
``clk`` mean at FF             254.6 ps        257.2 ps        244.4 ps
``clk`` skew at SS             29.3 ps         31.2 ps         42.1 ps
``clk`` largest at SS          377.2 ps        392.4 ps        391.2 ps
``clk`` port registers, SS     -7.3 ps         -11.7 ps        -10.3 ps
``ring_clk`` mean at SS        333.2 ps        326.7 ps        336.5 ps
``ring_clk`` mean at FF        233.4 ps        217.7 ps        230.6 ps
``ring_clk`` port registers    -15.5 ps        +29.2 ps        -9.7 ps
Clock-pin slew at TT           36.9 ps         46.8 ps         49.7 ps
Setup at SS (flow's report)    +5.1 ps         +10.9 ps        +5.0 ps
Hold at FF (flow's report)     +8.1 ps         +8.2 ps         +8.2 ps
SRAM input hold at FF          +22.7 ps        +22.2 ps        +17.8 ps
Router violations              0               0               0
Cells                          152,900         155,360         151,332
SLVT share                     15.3%           15.9%           15.3%
Clock buffers                  3,202           4,626           2,608
Hold buffers after the tree    15,676          16,503          14,437
Clock network power, estimate  11.38 mW        8.23 mW         8.30 mW
============================== =============== =============== ===============

The power is the clock tree stage's estimate at TT under the workload's
activity (buffers and clock gates), not a routed or sign-off figure. The
worst enable slack of a clock gate on clock-tree-2 is +29.4 ps at SS,
routed and extracted in the router, at ``u_hash_insert.record_gate``. At
the clock tree stage, after its repair, it was -0.4 ps over every scene,
and it is positive after routing.

``ring_clk`` now meets the 5 ps rule at both corners and ``clk`` meets it
at SS. ``clk`` is 10.2 ps early at FF, 5.2 ps beyond the rule. Below the taps its tree slows by
1.65 times from FF to SS (155 ps against 94 ps at the tree stage), while
release 1.0.1's tree of ``BUFx12f`` cells and long wires slowed by 1.42
times overall. The trunk up to the taps slows by 1.40 times, and its wires
not at all. A trial without the repeater moved both corners up by 15 to
18 ps at the tree stage, which would have put SS 18 ps late. No change to
the trunk alone brings both corners within 5 ps, since every stage that it
can add or remove moves SS at least as much as FF. The tree below the taps
needs stronger cells with a larger share of wire delay, which costs some
of the power that was saved.

Repeatability
-------------

The clock tree stage of commit 6119e5f was built three times from one
placed database at four threads, and that of commit b3e1c1f three times,
once by ``make`` and twice by hand. Each set gave one database byte for
byte (sha256 b613ff9f... and ee713474...). The committed flow runs at eight
threads, which was not repeated here.

Not run
-------

Sign-off was not run on either layout, so its slack, power, drop and
electrical checks, the equivalence check of the final netlist and ``make
ci`` are still to come. The clock network's power is known only as the
tree stage's estimate. Clock-pin slew at SS reaches 70.1 ps on 1,072 pins,
which is within the limit of 60 ps at TT that sign-off checks but above it
at SS. The register gating that is being added to the RTL was not part of
these runs.
