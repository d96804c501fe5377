Whole sign-off run
==================

The first whole sign-off run (signoff-1) judged the frozen RTL and the layout
of route-2 in both modes, ``func`` and ``shift``, at the SS, TT and FF
corners, with every check. It ran on commit 6137a0e, whose RTL is that of
ce30a34 and whose flow is that of 56235cc. The block is flat, with no
partitions, so there is no hierarchy to time flat. You repeat it with::

  make signoff RECORD=1       # flow to the GDS, own checks, then the command

or, on a layout that is already built::

  signoff run signoff/vfe.toml -j 4 --record --out build/signoff/vfe

It took 142 minutes on four cores and at most 32.5 GB of memory (sampled
every 20 s), and recorded its figures in ``runs/signoff.csv``. 27 checks
passed, two failed, and five had nothing to judge.

Verdict
-------

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 6679 s
           fail rule/M5.W.3: 7647 of 'M5 horizontal width may not be an even
           integer multiple of its minimum width' at (259.48, 45.87) in vfe,
           (259.48, 45.93) in vfe, (259.48, 46.41) in vfe and 7644 more;
           stock blocks have none
           note: the deck ran on 120 of the die's 600 windows; --seed draws others
           note: 111767 markers lie in 20 rules that stock blocks break too,
           and are not judged
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row vfe:record:
           remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vfe (not signed off): 27 passed; failed: drc, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

The record check failed only because the pending row that said no run had
been recorded was still listed. The row is gone with this record.

Results
-------

========================= ========================================== ======
Check                     Result                                     Status
========================= ========================================== ======
lock, design, size        14 design items; 124,673 synthesized cells pass
bench                     12 runs, 1.742 points a cycle              pass
coverage                  100% of lines, 100% of branches            pass
mutants                   29 of 30 (96.7%), 18 of 20 (90%)           pass
gatesim                   synthesized and final netlists, 24 items   pass
equiv, rtl                1,128 of 103,484 points by 20,000 random   pass
                          cycles, the rest proved
structure, crossings      1,972 crossings, all listed                pass
placement, macros, grid   69.9% utilization, 16 macros               pass
routing                   0 violations, 1,111,976 um of wire         pass
power, ir                 54.2 mW, drop 1.37% (9.6 mV)               pass
lvs                       7 items, SRAMs as black boxes              pass
drc                       7,647 markers of M5.W.3                    fail
corners, parasitics       SS, TT, FF with extracted parasitics       pass
slack                     setup +14.5 ps (SS), hold +0.8 ps (FF)     pass
clocks                    latency 367 ps, skew 26.7 ps, port skew    pass
                          12.3 ps, clock-pin slew 37.4 ps
electrical, sdc           13 and 21 items                            pass
constrained, exceptions   139,012 endpoints, 18 exceptions           pass
goals                     1.742 points a cycle, at least 1.4         pass
========================= ========================================== ======

Setup is +14.5 ps at SS in ``func`` (+2.16 ns in ``shift``), and hold is
+0.8 ps at FF in both modes. Figures on paths through the SRAMs, and their
power, rest on typical-only views and are estimates. The three mutants that
survive change only cycle counts (see the README).

DRC and the fix
---------------

Every marker was a pad of a grid via stack on M5, 0.480 um wide. Five cut
columns were chosen in route-2 to keep the M7 pads under 0.64 um (rule
M7.W.2). That made the M5 pads exactly 20 times the minimum M5 width of
0.024 um, and rule M5.W.3 forbids an even multiple. Four columns give pads of 0.370 um on
M3, 0.366 um on M5 and 0.374 um on M7, none of them an even multiple of its
layer's minimum width. That layout (route-3) is judged in its own record,
*Grid via stacks with four columns*.
