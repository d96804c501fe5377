Record run of release 1.2
=========================

Run signoff-1.2-1 was ``make signoff RECORD=1 SIGNOFF_JOBS=8`` on a clean
clone of commit d1f34b2, placed beside the project so that the lock was
compared, with an empty home folder. It rebuilt layout-1.2-5 from the
sources: the final DEF came out byte for byte that of layout-1.2-5 (sha256
ef4be268...). The project's own checks (floorplan, flow gate, flow
reports, equivalence of the final netlist with the RTL, scan shift,
four-state reset, the views and the views' self-test) passed, and so did
every check of sign-off. The whole run took 2 h 33 min. Other runs shared
the machine during its first hour.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  placement    4 of 4 items passed, 103 s
   PASS  structure    6 of 6 items passed, 115 s
   PASS  grid         7 of 7 items passed, 756 s
   PASS  crossings    6 of 6 items passed, 880 s
   PASS  equiv        6 of 6 items passed, 945 s
   PASS  coverage     3 of 3 items passed, 956 s
   PASS  rtl          7 of 7 items passed, 1824 s
   PASS  bench        16 of 16 items passed, 2216 s
   PASS  lvs          7 of 7 items passed, 2297 s
   PASS  electrical   13 of 13 items passed, 3191 s
   PASS  parasitics   3 of 3 items passed, 3192 s
   PASS  slack        36 of 36 items passed, 3203 s
   PASS  corners      11 of 11 items passed, 3205 s
   PASS  macros       15 of 15 items passed, 3287 s
   PASS  gatesim      24 of 24 items passed, 3292 s
   PASS  power        4 of 4 items passed, 3550 s
   PASS  drc          3 of 3 items passed, 3845 s
   PASS  mutants      2 of 2 items passed, 3856 s
   PASS  ir           2 of 2 items passed, 3907 s
   PASS  exceptions   3 of 3 items passed, 6886 s
   PASS  constrained  19 of 19 items passed, 6888 s
   PASS  clocks       16 of 16 items passed, 6888 s
   PASS  sdc          21 of 21 items passed, 6888 s
   PASS  routing      6 of 6 items passed, 7304 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS vfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote the new record into ``runs/signoff.csv``, which commit
bcb9e60 holds. Against release 1.1's record (signoff-1.1-2):

================================ =============== ===============
Figure                           signoff-1.1-2   signoff-1.2-1
================================ =============== ===============
Setup at SS                      +17.217 ps      +16.962 ps
Hold at FF                       +5.238 ps       +6.030 ps
Power, workload at TT            45.737 mW       45.850 mW
Clock power (tree and gates)     6.31 mW         6.44 mW
Static drop, VDD and VSS         1.45%, 1.46%    1.41%, 1.48%
``clk`` mean arrival at SS       343.4 ps        347.9 ps
``ring_clk`` mean arrival at SS  330.7 ps (a)    363.1 ps
``clk`` skew at SS               61.8 ps         60.0 ps
Port registers of ``clk``, SS    within 24.3 ps  within 27.3 ps
Clock-pin slew at TT             49.2 ps         49.0 ps
Cell area                        23,515 um2      23,541 um2
Placed cells                     150,750         151,219
Synthesized cells                125,223         125,553
Wire length                      1,079,865 um    1,072,647 um
Timed endpoints                  139,196         139,220
Points a cycle (workload)        1.742           1.742
Lines and branches covered       1,810 and 759   1,813 and 761
================================ =============== ===============

(a) Flat timing of layout-1.1-2's views; the record run of release 1.1 is
not at hand with that figure. Sign-off's own ``ring_clk`` figure of release
1.2 is 363.1 ps, and the views of layout-1.2-5 give 363.1 ps as well.

The goals check passed all four goals, among them the power goal of at most
48.7 mW (45.85 mW). Mutants: 30 of 30 and 20 of 20 caught. DRC found no
marker beyond the classes that stock blocks break, in the default draw of
120 of the die's 600 windows. The routing check found 156,097 signal nets
and none open, and LVS passed on 156,099 nets.

The longest tools (``make signoff-times``) were the timing audits of
``func`` and ``shift`` at SS (60.3 and 56.7 minutes, against 240 allowed
with ``patience = 4``, and 41.2 and 37.8 minutes in signoff-1.1-2), the
DRC window with the most shapes (37.6 minutes) and the collide run of the
bench (24.3 minutes, while the flow and a second sign-off run on the
working tree's layout shared the machine). The routing check finished
last, 122 minutes in.

Not run: the release bars (``make signoff RELEASE=1``), which compare a
second run with this record.
