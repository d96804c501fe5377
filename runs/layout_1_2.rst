Layouts of release 1.2
======================

Release 1.2 differs from release 1.1 only in the configuration core's sector
count (run record *Sector count of the configuration core*). Synthesis of the
mended RTL gave 125,553 cells against 125,223, and every layout below was
built by the whole flow at eight threads from that netlist, in the build of
the working tree (``make flow-gds check-flow flow-reports``, about 15
minutes each).

Layout-1.2-1
------------

The flow of release 1.1 (commit da65853) on the new netlist. The flow gate
passed (+17.8 ps of setup at SS, +8.0 ps of hold at FF), but the layout
missed two targets:

* The tree builder gave ``clk`` 2,767 leaf buffers against 2,149 in release
  1.1 and a latency of 385.6 to 422.3 ps by its own estimate, against 338.6
  to 398.5 ps. It had padded the early branches to approach the 30 ps skew
  bound (36.7 ps, against 59.9 ps in release 1.1). In flat timing of the
  views the mean insertion was 382.6 ps at SS and the largest 401.2 ps,
  over the 400 ps limit.
* Sign-off's slack and electrical checks alone (run slack-1.2-1) failed on
  the slew of nine hold buffers that the post-route repair had put on nets
  to both feature SRAMs:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1159 s
           fail slew/func/SS: 9 pins over; worst hold36035/Y 0.4567 ns (at most 0.32), hold36038/Y 0.4433 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1164 s

The repair judges a new hold buffer at the fast corner, where these passed.
The flow gate had no figure for slew.

The floorplan stage had also placed the signal pins anew. The pin placer
assigns pins by the netlist, so 257 of the 259 north pins moved by up to
28.8 um and the west ring and reset ports by 15 to 46 um against release
1.1, with the same outline and pin regions.

Changes
-------

Three changes went into the flow, each tried on a whole layout:

* The skew bound of the tree builder is 45 ps. From 45 ps up the builder
  leaves the same tree of ``clk``, with 2,101 leaf buffers and a latency of
  354.6 to 399.8 ps by its estimate (stage 7 alone, at 45 and 60 ps).
* The flow's summary counts the pins over Liberty's slew and load limits in
  each of the four scenes, and the flow gate fails on any.
* The floorplan stage places the signal pins where release 1.1 has them,
  from ``flow/pin_places.tcl``, which ``scripts/pin_places.py`` writes from
  the final DEF of release 1.1 (layout-1.1-2 rebuilt from commit f5e096e,
  whose DEF matched the release byte for byte).

A fourth, a slew repair and a second hold repair after the post-route hold
repair, was taken back. The slew repair on estimated wires found nothing,
and the second hold repair padded the narrow endpoints once more, which
added 3,738 hold buffers (layout-1.2-2).

Results
-------

================================ =========== =========== =========== ===========
Figure                           1.2-1       1.2-2       1.2-3       1.2-5
================================ =========== =========== =========== ===========
Skew bound                       30 ps       45 ps       45 ps       45 ps
Signal pins                      placer      placer      placer      release 1.1
Hold repairs after routing       one         two         one         one
Setup at SS, flow                +17.8       +7.6        +7.6        +16.9
Hold at FF, flow                 +8.0        +8.0        +7.1        +6.1
``clk`` mean at SS / FF          382.6 /     356.5 /     356.5 /     347.9 /
                                 257.5       242.0       242.0       236.3
``clk`` largest at SS            401.2       377.2       377.2       378.0
``ring_clk`` mean at SS / FF     362.2 /     358.0 /     358.0 /     363.0 /
                                 262.7       259.6       259.6       263.2
Cells added after routing        --          7,632       3,894       3,701
Placed cells                     153,546     154,948     151,210     151,219
Pins over slew or load limits    9 (sign-    0           0           0
                                 off)
================================ =========== =========== =========== ===========

Times are in ps, from the flow's clock report at SS and FF on the
extraction that sign-off uses, except layout-1.2-1's insertion, which is
flat timing of its views. Layout-1.2-4 (release 1.1's pins with two hold
repairs) was built and replaced by layout-1.2-5 before it was judged.

Release 1.1 has a mean insertion of ``clk`` of 343.4 ps at SS and 231.4 ps at
FF. Layout-1.2-5 lies 4.5 and 4.9 ps later, within the 5 ps that a top
balanced to release 1.1 allows, and keeps its pins. ``ring_clk`` is 32.3 ps
later at SS and 29.3 ps later at FF. Its tree has 177 leaf buffers against
193, and the builder's own estimate of its latency was already later (394.8
to 417.2 ps against 366.2 to 382.4 ps). The cause was not traced. The
integration guide states the change and gives the ring ports' slack against
both releases' means.
