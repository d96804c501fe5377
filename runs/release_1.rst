Release 1.0 run
===============

Run release-1 is the sign-off run of release 1.0. It rebuilt the block from
a clean clone of commit 0265b5e, the release commit, with an empty build
folder, and judged it with every check of the sign-off command and the
release bars, in ``func`` and ``shift`` at SS, TT and FF. It printed
SIGNOFF PASS. You repeat it with::

  make signoff RELEASE=1 SIGNOFF_JOBS=6

The clone was made beside the project's other checkouts, so the lock was
compared. The run took 2 h 9 min (7,769 s from start to end): synthesis
and the layout flow to the GDS 7.5 minutes at eight threads, the project's
own checks and the views 10 minutes, and the sign-off command 1 h 52 min on
six cores. The continuous integration run ci-5 (``make ci`` on another
clean clone of the same commit) ran beside it from its 22nd to its 58th
minute.

What the run rebuilt
--------------------

Synthesis and the flow ran from the sources. The final GDS came out byte
for byte equal to route-4's and to signoff-2's (sha1 a9e5bb7f7a1f420b5ea5d466d7e60ffc1e1f8f5d).
No input of the layout changed between route-4 (commit ed620ee) and the
release commit.

The project's own checks in the same run passed: the floorplan check, the
flow gate (``check_flow: PASS, 0 figure(s) failed``), the flow's reports,
the equivalence of the final netlist with the RTL, the scan shift
simulation (16 chains, both reset levels) and the four-state reset check
on the RTL and the netlist. ``make views`` built every view, and
``make check-views`` passed: the LEF's 562 pins, their shapes, layers and
edges equal the database's, and each Liberty model (SS and FF) agrees with
flat timing of the routed block within 3.8 ps at every port group. The
views check's self-test, the only self-test that ``make signoff`` runs,
caught its spoiled inputs (a moved pin and shifted arcs). The self-tests of
the floorplan check, the flow gate, the scan shift simulation and the reset
check run in ``make ci``, and passed in ci-5 on the same commit.

Verdict
-------

Excerpt of the run's output: a selection of its check lines and notes
(the size, structure, placement, crossings, grid, electrical, parasitics,
corners, macros, exceptions, constrained and sdc lines, all PASS, are left
out here):

.. code-block:: text

   signoff 1.6d: vfe (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 682 s
   PASS  lvs          7 of 7 items passed, 1322 s
   PASS  bench        16 of 16 items passed, 2681 s
   PASS  coverage     3 of 3 items passed, 2746 s
   PASS  rtl          7 of 7 items passed, 3050 s
   PASS  slack        36 of 36 items passed, 3223 s
           note: paths that touch fakeram7_256x32, fakeram7_256x34,
           fakeram_256x128 are estimates: the timing views are typical only
   PASS  power        4 of 4 items passed, 3623 s
   PASS  gatesim      24 of 24 items passed, 3811 s
   PASS  ir           2 of 2 items passed, 3937 s
   PASS  drc          3 of 3 items passed, 4270 s
           note: the deck ran on 120 of the die's 600 windows; --seed draws others
           note: 97241 markers lie in 19 rules that stock blocks break too,
           and are not judged
   PASS  mutants      2 of 2 items passed, 4314 s
   PASS  clocks       16 of 16 items passed, 6387 s
   PASS  routing      6 of 6 items passed, 6714 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The report states the verdict PASS with the release bars on, and no check
was left unrun. ``signoff/pending`` holds no row, the bench keeps no list
of open items, and the release bars passed. Antenna is not applicable because the kit has no antenna rules, levels
because the block has no hardened partition, rebuilt because no committed
view is listed for comparison, and faults because no fault is listed.

Figures compared with the README
--------------------------------

The record check compared the run's 17 recorded figures with
``runs/signoff.csv`` (the record of signoff-2) and every one is equal: setup
+14.502 ps, hold +8.09 ps, 24,015 um2 of cells, 1,104,400 um of wire, 54.134
mW, 124,670 synthesized cells, 139,010 timed endpoints, 18 exceptions over
7,888 endpoints, 29,641 bench cycles and 1.742 points a cycle. The figures
of the README's table that the record does not hold were read from the
run's report and are equal too:

============================== ============================= =============
Figure                         README (signoff-2)            release-1
============================== ============================= =============
Static drop, VSS and VDD       1.47% (10.3 mV), 1.40%        1.4686%
                                                             (10.3 mV),
                                                             1.4034%
Mean clock arrival at SS       365.7 ps                      365.74 ps
Clock skew                     29.1 ps                       29.15 ps
Port registers from the mean   5.8 ps (``clk``)              5.83 ps
                                                             (``clk``),
                                                             9.10 ps
                                                             (``ring_clk``)
Clock-pin slew at TT           37.7 ps                       37.68 ps
Coverage                       100% lines and branches       1,801 of
                                                             1,801 lines,
                                                             761 of 761
                                                             branches
Mutants                        30 of 30, 20 of 20 (func-6)   30 of 30, 20
                                                             of 20
Signal nets open, DRC          0, 0                          0 of 157,966,
                                                             0 violations
============================== ============================= =============

No figure differs. The mutant counts are the ones that func-6 measured on
the newer bench, here measured again in a whole run.

What stays open
---------------

The release is signed off, with these items open and stated in the README:
224 of the die's 600 DRC windows had not been judged by any draw when the
release was run (73 after the later draws of *DRC draws on the release
layout*); every figure on a path through an SRAM, the power and the
drop rest on the SRAMs' typical-only views and are estimates; the views
hold no timing model of the ``shift`` mode; and the ``VSS`` ring on M8
ends 13.9 um short of its east side.
