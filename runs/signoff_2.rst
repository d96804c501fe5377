Whole sign-off run on route-4
=============================

The second whole sign-off run (signoff-2) rebuilt the block from a clean
clone of commit 294994a and judged it with every check, in ``func`` and
``shift`` at SS, TT and FF. It printed SIGNOFF PASS. You repeat it with::

  make signoff RECORD=1

The clone was made beside the project's other checkouts, so the lock was
compared. Synthesis and the flow ran from an empty build folder, and the
final GDS and DEF came out byte for byte equal to route-4's (commit ed620ee,
sha1 of the GDS a9e5bb7f...). The flow inputs did not change between ed620ee
and 294994a. The run took 2 h 39 min on four cores for the command and eight
threads for the flow, and recorded its figures in ``runs/signoff.csv``.
The project's own checks in the same run passed: the floorplan check, the
flow gate, the flow's reports, the equivalence of the final netlist, the
scan shift simulation (16 chains, both reset levels) and the four-state
reset check on the RTL and the netlist.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 4694 s
           note: paths that touch fakeram7_256x32, fakeram7_256x34,
           fakeram_256x128 are estimates: the timing views are typical only
   PASS  ir           2 of 2 items passed, 4767 s
   PASS  drc          3 of 3 items passed, 6986 s
           note: the deck ran on 120 of the die's 600 windows; --seed draws others
           note: 97241 markers lie in 19 rules that stock blocks break too,
           and are not judged
   PASS  mutants      2 of 2 items passed, 7176 s
   PASS  clocks       16 of 16 items passed, 8159 s
   PASS  routing      6 of 6 items passed, 8624 s
   SIGNOFF PASS vfe: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Antenna is not applicable because the kit has no antenna rules, and record
because the run wrote the figures rather than comparing them.

Results
-------

========================= ================================================= ======
Check                     Result                                            Status
========================= ================================================= ======
lock, design, size        124,673 synthesized cells                         pass
bench, goals              12 runs, 1.742 points a cycle (at least 1.4)      pass
coverage                  100% of lines and branches                        pass
mutants                   29 of 30, 18 of 20                                pass
gatesim                   synthesized and final netlists, 24 items          pass
equiv, rtl                1,128 of 103,484 points by 20,000 random cycles,  pass
                          the rest proved
structure, crossings      6 and 6 items                                     pass
placement, macros, grid   70.3% utilization, 152,900 cells, 16 macros       pass
routing                   0 violations, 1,104,382 um of wire                pass
power, ir                 54.13 mW at TT, drop 1.40% VDD, 1.47% VSS         pass
                          (10.3 mV)
lvs                       7 items, SRAMs as black boxes                     pass
drc                       0 judged markers in 120 windows                   pass
slack                     setup +14.5 ps (SS), hold +8.1 ps (FF)            pass
clocks                    mean arrival 365.7 ps (SS), skew 29.1 ps, port    pass
                          skew 9.1 ps, clock-pin slew 37.7 ps (TT)
electrical, sdc           13 and 21 items                                   pass
constrained, exceptions   139,012 endpoints, 18 exceptions                  pass
========================= ================================================= ======

Setup at SS is +14.5 ps in ``func`` (+2.20 ns in ``shift``), and hold at FF
+8.1 ps in both modes, on a scan path inside the core's copy of the
configuration. The flow's own extraction read +5.1 ps and +8.1 ps, so hold
agrees and setup differs by 9.4 ps, on the pessimistic side in the flow.
Sign-off extracts the routed wires on its own, and the cause of the
difference was not traced path by path. Every figure on a path through an SRAM and the power
rest on typical-only views and are estimates.

This run's bench is the one of commit 294994a, in which three mutants of
the hash unit's read-saving shortcuts survived (mutants 13, 94 and 96). The
bench that catches them came later (*Mutants of the read-saving shortcuts*).
Run func-6 judged that bench on commit 4bcc237 with sign-off's lock, design,
bench, coverage, mutants and gate-level checks (``--only``), on the same
netlists: all six pass, 100% of lines and branches, 30 of 30 and 20 of 20
mutants caught, 1.742 points a cycle.

Before and after
----------------

=================================== ============= ============
Figure                              signoff-1     signoff-2
=================================== ============= ============
Layout                              route-2       route-4
Setup at SS                         +14.5 ps      +14.5 ps
Hold at FF                          +0.8 ps       +8.1 ps
Cell area                           23,813 um2    24,015 um2
Wire length                         1,111,976 um  1,104,382 um
Workload power (TT)                 54.23 mW      54.13 mW
Static drop, worst rail             1.37%         1.47%
DRC                                 7,647 M5.W.3  0
=================================== ============= ============

DRC draws
---------

Sign-off's deck judges 120 of the 600 windows of the die in a draw. On the
same GDS, five more draws ran alone with ``--only drc --seed N``:

========= ============== ================================== ===========
Seed      Result         Windows not judged by the draws    All so far
                         before
========= ============== ================================== ===========
default   pass           120                                120
2         pass           80                                 200
3         pass           64                                 264
4         pass           47                                 311
5         pass           39                                 350
6         pass           26                                 376
========= ============== ================================== ===========

The default seed drew the same windows in signoff-2 as in the partial run
on route-4. ``make drc-windows DRC_RUNS="..."`` counts the windows from
the draws' output folders, placing each window by the extent of its layers
on the die's grid of 50 by 12. The draws favour some windows, so each new
draw adds fewer. 376 distinct windows were judged in six draws, and none had
a marker outside the 19 rules that stock blocks break too. The other 224
windows were not judged. Each draw took 22 to 24 minutes.
