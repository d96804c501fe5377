Sign-off of release 1.0.1, recorded
===================================

Run signoff-3 is the recorded sign-off of release 1.0.1. It ran::

  make signoff RECORD=1 SIGNOFF_JOBS=8

in a clean clone of commit 93ca241, which holds the ring ECO, the metal-only
comparison, the shift-mode views and the ECO's own sign-off configuration
(a ``[frozen]`` table and its goals). The clone's build folder was first
filled by a run with both ``RECORD=1`` and ``RELEASE=1`` in the same clone,
which sign-off refused once the layout and the project's own checks had
passed ("CI and releases compare figures with the record; write it in a
run of your own"). The second run reused that folder, ran the project's own
checks again and then the whole sign-off command, and wrote
``runs/signoff.csv``. The clone lay outside the project's folder, so the
lock check was not applicable there; release-2 compared the lock.

What the run rebuilt
--------------------

The first run in the clone rebuilt synthesis and the flow from the sources.
Release 1.0's GDS came out byte for byte as released (sha1
a9e5bb7f7a1f420b5ea5d466d7e60ffc1e1f8f5d) and release 1.0.1's as in
ring-eco-1 (sha1 e403f383c6783f2bcc944382a64881a9ec618c6f). The project's
own checks passed: the floorplan check, the flow gate, the metal-only
comparison (``PASS: build/flow/eco/final.gds differs from build/flow/final.gds
on M8, M9, V8 alone`` and the netlists equal), the equivalence of the final
netlist with the RTL, the scan shift simulation, the four-state reset check,
the views and their checks, and the views check's self-test.

Verdict
-------

It printed SIGNOFF PASS in 1 h 59 min (7,125 s) on eight cores, with the
end of ``make ci`` (run ci-7) and two DRC draws (seeds 2 and 11) beside it
in its first half hour, and release-2 beside it in its last 40 minutes. An excerpt of its output, with the other
checks' PASS lines left out (design, size, structure, placement, bench,
equiv, coverage, power, crossings, gatesim, macros, electrical, parasitics,
corners, rtl, mutants, exceptions, clocks, constrained and sdc all passed):

.. code-block:: text

   PASS  frozen       24 of 24 items passed, 515 s
   PASS  grid         7 of 7 items passed, 1677 s
   PASS  lvs          7 of 7 items passed, 2986 s
   PASS  slack        36 of 36 items passed, 3090 s
   PASS  ir           2 of 2 items passed, 3219 s
   PASS  drc          3 of 3 items passed, 3220 s
           note: the deck ran on 120 of the die's 600 windows; --seed draws others
           note: 97241 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 6391 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vfe: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The goals are the specification's two and the ECO's five: 0 cells added,
removed, resized or moved, and 1 net (``VSS``) routed again. The frozen
check kept the ports, netlist, clock tree, logic, placement, base layers,
pins, pin order, outline and every layer from V0 to V7. The 15 recorded
figures came out byte for byte as in the record of signoff-2, so
``runs/signoff.csv`` is unchanged: setup +14.502 ps, hold +8.09 ps, 24,015
um2 of cells, 1,104,380 um of wire, 54.134 mW, 124,673 synthesized cells,
139,012 timed endpoints, 18 exceptions over 7,888 endpoints, 29,641 bench
cycles and 1.742 points a cycle. The clock figures are release-1's too
(mean arrival 365.7 ps at SS, skew 29.1 ps), and the default DRC draw
judged the same 120 windows with 0 judged markers.

Drop and grid, before and after the ECO
---------------------------------------

Release 1.0 is run release-1 (commit 0265b5e), release 1.0.1 is this run.

======================= ============================================ ============================================
Check item              Release 1.0 (release-1)                      Release 1.0.1 (signoff-3)
======================= ============================================ ============================================
Grid, supply nets        0 kinds missing, 0 pins off their net,          the same
                        0 ports crossed
Grid, ``VDD``           has a way in, 0 pins and shapes cut off      has a way in, 0 pins and shapes cut off
Grid, ``VSS``           has a way in, 0 pins and shapes cut off      has a way in, 0 pins and shapes cut off
Drop, ``VDD``           1.4034%, 9.82 mV at ``clkbuf_leaf_92_clk``   1.4034%, 9.82 mV at ``clkbuf_leaf_92_clk``
                        (48.924, 34.29)                              (48.924, 34.29)
Drop, ``VSS``           1.4686%, 10.3 mV at ``clkbuf_leaf_200_clk``  1.4686%, 10.3 mV at ``clkbuf_leaf_200_clk``
                        (302.454, 19.98)                             (302.454, 19.98)
Mean drop               0.409 mV ``VDD``, 0.474 mV ``VSS``           0.409 mV ``VDD``, 0.474 mV ``VSS``
Power of the workload   54.134 mW                                    54.134 mW
======================= ============================================ ============================================

The drop check feeds each net at its M9 pin shapes, which the ECO leaves
as they were, and the worst drop of both nets stays at the same clock
leaf buffers. The ring's new M8 lies outside the core, away from every
cell, so the drop does not move.
