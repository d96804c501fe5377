Whole sign-off of the first release 1.1 layout
==============================================

Run signoff-1.1-1 was ``make signoff SIGNOFF_JOBS=6`` in the build of
layout-1.1-2 (the flow of commit da65853, which ``make ci`` rebuilt byte
for byte in run ci-9), without ``RECORD`` or ``RELEASE``. It ran the
project's own checks, the views and their checks, and every check of
sign-off in 1 h 30 min. It was not a clean checkout, so it signs nothing
off. It shows what release 1.1's record run will meet.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  grid         7 of 7 items passed, 1471 s
   PASS  lvs          7 of 7 items passed, 1495 s
   PASS  slack        36 of 36 items passed, 2368 s
   PASS  power        4 of 4 items passed, 2557 s
   PASS  ir           2 of 2 items passed, 2849 s
   PASS  drc          3 of 3 items passed, 3231 s
   PASS  mutants      2 of 2 items passed, 3308 s
   PASS  clocks       16 of 16 items passed, 4622 s
   PASS  routing      6 of 6 items passed, 4882 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       14 of 17 items passed, 0 s
           fail cell_area_um2: 23515, recorded as 24015 (within 480)
           fail power_mw: 45.737, recorded as 54.134 (within 1.08)
           fail wire_length_um: 1.0799e+06, recorded as 1.1044e+06 (within 2.21e+04)
   SIGNOFF FAIL vfe (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the design passed, the power goal among them (45.737 mW,
at most 48.7). The one failure is the record check. ``runs/signoff.csv``
still holds release 1.0.1's figures, and release 1.1 draws 15.5% less
power, with 2.1% less cell area and 2.2% less wire, by design. Release
1.1's record run (``make signoff RECORD=1`` on a clean checkout) writes the
new record, and its release run then compares against it. The project's
own checks (floorplan, flow gate, clock reports, equivalence of the final
netlist, scan shift, four-state reset, the views and their self-test)
passed in the same run.

================================ =============== ===============
Figure                           Release 1.0.1   signoff-1.1-1
================================ =============== ===============
Setup at SS                      +14.5 ps        +17.2 ps
Hold at FF                       +8.1 ps         +5.2 ps
Power, workload at TT            54.13 mW        45.74 mW
Static drop, VDD                 1.40%           1.45%
Static drop, VSS                 1.47%           1.46%
Clock-pin slew at TT             36.9 ps         49.2 ps
Port registers of ``clk``, SS    -7.3 ps         -24.3 ps
Cell area                        24,015 um2      23,515 um2
Wire length                      1,104,400 um    1,079,900 um
Synthesized cells                124,673         125,223
================================ =============== ===============

DRC judged the default draw of 120 windows with no marker beyond the
classes that stock blocks break. The routing check found 155,764 signal
nets and none open, LVS passed, and the grid check found both supplies
connected.
The longest tools were the timing audits of ``func`` and ``shift`` at SS
(37.7 and 34.1 minutes, against 240 allowed), equivalence (26.0) and a
coverage run (25.3).

Not run: DRC draws other than the default, so most of the die's windows
are unjudged on this layout, and the record and release runs of release
1.1.
