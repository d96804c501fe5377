Record run of release 1.1
=========================

Run signoff-1.1-2 was ``make signoff RECORD=1 SIGNOFF_JOBS=8`` on a clean
clone of commit 4920b87, placed beside the project so that the lock was
compared, with an empty home folder. It rebuilt layout-1.1-2 from the
sources: the final DEF and GDS came out byte for byte those of layout-1.1-2
and run ci-9 (sha256 ef0322b8... and 8f985660...). The project's own checks
(floorplan, flow gate, flow reports, equivalence of the final netlist, scan
shift, four-state reset, the views and the views' self-test) passed, and so
did every check of sign-off. The whole run took 1 h 46 min.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    6 of 6 items passed, 76 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 614 s
   PASS  bench        16 of 16 items passed, 625 s
   PASS  crossings    6 of 6 items passed, 642 s
   PASS  placement    4 of 4 items passed, 656 s
   PASS  coverage     3 of 3 items passed, 1360 s
   PASS  grid         7 of 7 items passed, 1723 s
   PASS  lvs          7 of 7 items passed, 1804 s
   PASS  gatesim      24 of 24 items passed, 2280 s
   PASS  parasitics   3 of 3 items passed, 2310 s
   PASS  electrical   13 of 13 items passed, 2310 s
   PASS  slack        36 of 36 items passed, 2319 s
   PASS  corners      11 of 11 items passed, 2319 s
   PASS  macros       15 of 15 items passed, 2326 s
   PASS  power        4 of 4 items passed, 2376 s
   PASS  rtl          7 of 7 items passed, 2506 s
   PASS  drc          3 of 3 items passed, 2604 s
   PASS  mutants      2 of 2 items passed, 2642 s
   PASS  ir           2 of 2 items passed, 2660 s
   PASS  exceptions   3 of 3 items passed, 4781 s
   PASS  constrained  19 of 19 items passed, 4782 s
   PASS  clocks       16 of 16 items passed, 4782 s
   PASS  sdc          21 of 21 items passed, 4782 s
   PASS  routing      6 of 6 items passed, 5071 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS vfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote the new record into ``runs/signoff.csv``, which this commit
holds. Against release 1.0.1's record (reference-1, release-2):

================================ =============== ===============
Figure                           Release 1.0.1   signoff-1.1-2
================================ =============== ===============
Setup at SS                      +14.502 ps      +17.217 ps
Hold at FF                       +8.09 ps        +5.238 ps
Power, workload at TT            54.134 mW       45.737 mW
Clock power (tree and gates)     11.02 mW        6.31 mW
Static drop, VDD and VSS         1.40%, 1.47%    1.45%, 1.46%
``clk`` mean arrival at SS      365.7 ps        343.4 ps
``clk`` skew at SS               29.1 ps         61.8 ps
Port registers of ``clk``, SS    within 5.8 ps   within 24.3 ps
Clock-pin slew at TT             37.7 ps         49.2 ps
Cell area                        24,015 um2      23,515 um2
Placed cells                     152,900         150,750
Synthesized cells                124,673         125,223
Wire length                      1,104,380 um    1,079,865 um
Timed endpoints                  139,012         139,196
Points a cycle (workload)        1.742           1.742
================================ =============== ===============

The release 1.0.1 clock figures are sign-off's in signoff-2, on the layout
whose timing release 1.0.1 kept. By sign-off's own extraction ``clk``
therefore arrives 22.3 ps earlier at SS than in release 1.0.1. The
integration guide compares the views of both releases instead (362.0 and
343.4 ps at SS, 254.6 and 231.4 ps at FF), because release 1.0.1's views,
to which a top was balanced, carry the router's extraction.
DRC found no marker beyond the classes that stock blocks break, in the
default draw. The routing check found 155,764 signal nets and none open,
and LVS passed on 155,766 nets. The goals check passed all four goals,
among them the power goal of at most 48.7 mW.

The longest tools (``make signoff-times``) were the timing audits of
``func`` and ``shift`` at SS (41.2 and 37.8 minutes, against 240
allowed), a DRC window (17.3) and flat timing at SS (16.7). The routing
check finished last, 84.5 minutes into the sign-off command.

Not run: DRC draws other than the default. The release bars are judged by
the release run, on a clean clone of the release commit.
