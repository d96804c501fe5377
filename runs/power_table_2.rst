Power table of the first release 1.1 layout
===========================================

Run power-table-2 reads sign-off's power check on layout-1.1-2, the first
layout of release 1.1 that meets every clock limit: the gated RTL, the
designed clock tree without its middle trunk buffer, the repair on
sign-off's extraction and the grid built whole (commit da65853, the flow at
eight threads). The power check ran alone::

  signoff run signoff/vfe.toml --only power,goals -j 4 --out build/signoff/power
  make power-table POWER_RUN=build/signoff/power POWER_LABEL=layout-1.1-2 POWER_CSV=runs/power_table_2.csv

``runs/power_table_2.csv`` is the second command's CSV. The goals check of
that run failed because a run of the power check alone measures none of
the other goals' figures (die area and the rest), so it stands for
nothing here. The power check passed, with every pin annotated.

The block draws 45.74 mW on the workload at TT in ``func``, against
54.13 mW for release 1.0.1 (power-table-1) and the goal of 48.7 mW. The
SRAM estimates and the SRAMs' Liberty power did not move.

==================================== ================ ================ ==========
Class (mW)                           Release 1.0.1    layout-1.1-2     Change
==================================== ================ ================ ==========
Clock tree, ``clk``                  10.29 (2,782)    5.29 (2,425)     -5.00
Clock tree, ``ring_clk``             0.28 (420)       0.23 (312)       -0.05
Clock gates                          0.45 (255)       0.79 (347)       +0.34
Registers behind a gate              7.07 (30,153)    7.16 (32,529)    +0.09
Registers on a free-running clock    6.52 (3,765)     2.69 (1,389)     -3.84
Logic                                4.23             4.31             +0.08
Added buffers                        1.61 (26,691)    1.59 (25,039)    -0.02
SRAM Liberty models                  5.29             5.29             0
SRAM estimates                       18.40            18.40            0
Total                                54.13            45.74            -8.40
==================================== ================ ================ ==========

Cell counts are in parentheses. The clock tree of ``clk`` lost half its
power. Its internal power fell from 5.00 to 1.42 mW with leaf buffers sized
for their load (mostly ``BUFx2`` to ``BUFx6f``), and its switching power
from 5.07 to 3.82 mW, since 2,376 fewer clock pins switch in every cycle.
The cells ahead of the gates draw 3.4 mW, against 6.27 mW. The 2,376
registers that moved behind the new gates (valid bits, written-back
flags, entry tags, fill targets, request queue and buffer tags) cost 0.09
mW more among the gated registers than before, and the 92 new gates
0.34 mW. The 1,381 registers still on the free-running clock are the
accumulate's one-hot selects, state machines, counters, queue valid bits
and the reset pipeline, which the specification keeps ungated
(*Register gating*).

Against the plan of the floorplan document (*Power*), gating and the
fewer free-running clock pins gave 3.4 mW net, and the designed tree about
5 mW, more than the 2 to 3 mW expected, because leaf buffers sized for
their load cut the buffers' own power by 70% rather than half.

Not measured here: the activity of this layout's netlist comes from the
workload run of sign-off's power check itself, as for release 1.0.1. Glitch
power is left out on both sides. The layout's other sign-off checks were
not part of this run.
