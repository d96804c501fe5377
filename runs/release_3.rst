Release run of release 1.1
==========================

Run release-3 was ``make signoff RELEASE=1 SIGNOFF_JOBS=8`` on a clean
clone of commit 2c65ab9, the release commit of release 1.1, placed beside
the project so that the lock was compared, with an empty home folder. It
rebuilt the layout from the sources, and the final DEF and GDS came out
byte for byte those of layout-1.1-2 and of the record run signoff-1.1-2
(sha256 ef0322b8... and 8f985660...). The project's own checks passed,
and sign-off printed SIGNOFF PASS with the release bars. The whole run
took 1 h 46 min. You repeat it with::

   git checkout 2c65ab9
   make signoff RELEASE=1 SIGNOFF_JOBS=8

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    6 of 6 items passed, 82 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  crossings    6 of 6 items passed, 655 s
   PASS  equiv        6 of 6 items passed, 720 s
   PASS  bench        16 of 16 items passed, 752 s
   PASS  placement    4 of 4 items passed, 1231 s
   PASS  coverage     3 of 3 items passed, 1591 s
   PASS  lvs          7 of 7 items passed, 1642 s
   PASS  grid         7 of 7 items passed, 1946 s
   PASS  gatesim      24 of 24 items passed, 2174 s
   PASS  power        4 of 4 items passed, 2235 s
   PASS  rtl          7 of 7 items passed, 2344 s
   PASS  electrical   13 of 13 items passed, 2352 s
   PASS  parasitics   3 of 3 items passed, 2355 s
   PASS  macros       15 of 15 items passed, 2355 s
   PASS  slack        36 of 36 items passed, 2362 s
   PASS  corners      11 of 11 items passed, 2362 s
   PASS  ir           2 of 2 items passed, 2436 s
   PASS  drc          3 of 3 items passed, 2445 s
   PASS  mutants      2 of 2 items passed, 2469 s
   PASS  exceptions   3 of 3 items passed, 4772 s
   PASS  clocks       16 of 16 items passed, 4772 s
   PASS  constrained  19 of 19 items passed, 4773 s
   PASS  sdc          21 of 21 items passed, 4773 s
   PASS  routing      6 of 6 items passed, 5068 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared all 15 figures of ``runs/signoff.csv`` with
the run and found each equal to the record run's, within its rounding
(power 45.737 against 45.736 mW). The figures of the README's table that
the record does not hold were read from this run's report and are equal
to signoff-1.1-2's: static drop 1.4601% on ``VSS`` (10.2 mV), skew
61.8 ps, port registers within 24.3 ps of the mean, clock-pin slew
49.2 ps at TT, 100% of lines and branches, and 30 of 30 and 20 of 20
mutants caught. ``frozen`` does not apply, because release 1.1 is a full
layout with no ECO.

The longest tools (``make signoff-times``) were the timing audits of
``func`` and ``shift`` at SS (38.7 and 35.6 minutes, against 240
allowed) and the RTL check's logic synthesis (22.4). The routing check
finished last, 84.5 minutes into the sign-off command.

Not run: DRC draws other than the default, as in the record run.
