Release 1.0.1 run
=================

Run release-2 is the sign-off run of release 1.0.1. It rebuilt the block
from a clean clone of commit cd76692, the release commit, with an empty
build folder, and judged it with every check of the sign-off command and
the release bars, in ``func`` and ``shift`` at SS, TT and FF. It printed
SIGNOFF PASS. You repeat it with::

  make signoff RELEASE=1 SIGNOFF_JOBS=8

The clone was made beside the project's other checkouts, so the lock was
compared. The run took 1 h 57 min (7,028 s from start to end): synthesis,
the layout flow and the ECO, the project's own checks and the views about
25 minutes, and the sign-off command 1 h 32 min on eight cores. Run
signoff-3 ran beside it for its first 40 minutes and ci-8 (``make ci`` on a
clean clone of a later commit) from its 46th to its 80th minute.

What the run rebuilt
--------------------

Synthesis and the flow ran from the sources to release 1.0's finished
database, and the ring ECO on it. Release 1.0's GDS came out byte for byte
as released (sha1 a9e5bb7f7a1f420b5ea5d466d7e60ffc1e1f8f5d), and release
1.0.1's GDS as in ring-eco-1 and signoff-3 (sha1
e403f383c6783f2bcc944382a64881a9ec618c6f). Between commit 93ca241 (signoff-3)
and the release commit only documents, records and the make target of the
setup correlation changed.

The project's own checks in the same run passed: the floorplan check, the
flow gate, the metal-only comparison of the two releases, the equivalence
of release 1.0.1's netlist with the RTL, the scan shift simulation, the
four-state reset check, and ``make views`` with ``make check-views`` and its
self-test. The views check held the LEF to the ECO's database, and the func
models at SS and FF and the shift models at SS and FF to flat timing within
3.8 ps at every port group. The self-tests of the floorplan check, the flow
gate, the metal-only comparison, the scan shift simulation and the reset
check run in ``make ci`` and passed in ci-7.

Verdict
-------

Excerpt of the run's output: a selection of its check lines and notes
(the design, size, structure, placement, bench, equiv, coverage, power,
crossings, gatesim, macros, electrical, parasitics, corners, rtl, mutants,
exceptions, constrained and sdc lines, all PASS, are left out here):

.. code-block:: text

   signoff 1.6d: vfe (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       24 of 24 items passed, 490 s
   PASS  grid         7 of 7 items passed, 1498 s
   PASS  lvs          7 of 7 items passed, 2062 s
   PASS  slack        36 of 36 items passed, 2660 s
   PASS  drc          3 of 3 items passed, 2878 s
           note: the deck ran on 120 of the die's 600 windows; --seed draws others
           note: 97241 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 3175 s
   PASS  clocks       16 of 16 items passed, 5261 s
   PASS  routing      6 of 6 items passed, 5548 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vfe: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report states the verdict PASS with the release bars on, and no check
was left unrun. ``signoff/pending`` holds no row, and the bench keeps no
list of open items. The lock check found the locked limits file unchanged
and included. The frozen check kept every layer from V0 to V7, the cells,
their places and the netlist of release 1.0, and the goals held the ECO to
0 cells added, removed, resized or moved and one net (``VSS``) routed
again. The record check found all 17 figures equal to ``runs/signoff.csv``
(setup +14.502 ps, hold +8.09 ps, 54.134 mW, 29,641 bench cycles, 1.742
points a cycle and the rest). The drop is 1.4034% (9.82 mV) on ``VDD`` and
1.4686% (10.3 mV) on ``VSS``, and the grid check found both nets fed with
nothing cut off, as in release-1 and signoff-3. The default DRC draw judged
the same 120 windows as on release 1.0, with 0 judged markers. Antenna is
not applicable because the kit has no antenna rules, levels because the
block has no hardened partition, rebuilt because no committed view is
listed for comparison, and faults because no fault is listed.

What stays open
---------------

The release is signed off, with these items open and stated in the README:
DRC has judged no window at the ring's two new east corners, which lie over
the east SRAMs, and 73 of the die's 600 windows in all (*DRC draws on the
release layout*); every figure on a path through an SRAM, the power and the
drop rest on the SRAMs' typical-only views and are estimates; the ECO adds
no via where the new M8 crosses the ``VSS`` strap over the east stack; and
the flow's setup figure stands about 9 ps below sign-off's because of its
extraction.
