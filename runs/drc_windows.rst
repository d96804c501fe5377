DRC draws on the release layout
===============================

Sign-off's DRC deck judges 120 of the die's 600 windows in a draw, and the
seed chooses which. Run release-1 judged the default draw on the GDS of
release 1.0 (sha1 a9e5bb7f7a1f420b5ea5d466d7e60ffc1e1f8f5d, byte for byte
route-4's). On the same GDS, in release-1's clean clone of commit 0265b5e,
further draws ran with::

  signoff run signoff/vfe.toml --only drc --seed N -j 6 --out FOLDER

two side by side at six cores each and a third at three cores (seeds 2,
5, 30, 31 and 32). Each draw is a partial run, so it prints SIGNOFF PARTIAL;
only its drc check counts here. Every draw's drc check passed: 0 judged
markers, with 85,566 to 97,241 markers in 16 to 19 of the rules that stock
blocks break too, which the deck does not judge. A draw took 13 to 16
minutes at six cores and about 25 minutes at three.

Windows judged
--------------

``make drc-windows`` places each draw's windows on the die's grid of 50 by
12 and counts them together; it counts a draw only where its drc check
passed. Seeds 2 to 6 had run on signoff-2's GDS before and drew the same
windows again (200, 264, 311, 350 and 376 in all, as recorded then).

========= ========== ==========
Seed      New        All so far
========= ========== ==========
default   120        120
2         80         200
3         64         264
4         47         311
5         39         350
6         26         376
7         30         406
8         28         434
9         11         445
10        15         460
11        10         470
12        13         483
13        9          492
14        8          500
15        4          504
16        4          508
17        5          513
18        1          514
19        3          517
20        1          518
21        2          520
30        5          525
31        2          527
32        0          527
========= ========== ==========

The twenty-four draws (the default, seeds 2 to 21 and seeds 30 to 32)
judged 527 distinct windows of the 600, with no judged marker in any.

``runs/drc_windows.csv`` lists the judged windows, each with its place on
the grid, its extent on the die and the first draw that judged it. It was
written by::

  make drc-windows DRC_KNOWN= DRC_LIST=runs/drc_windows.csv DRC_RUNS="default=... seed2=... ..."

with the output folders of the draws above, and a later draw is added to
it with ``make drc-windows DRC_RUNS=FOLDER DRC_LIST=...``.

Windows not judged
------------------

73 windows were judged by no draw. ``make drc-windows`` counts them over
the footprints of the 16 SRAMs in the final DEF: 38 lie wholly over an
SRAM, 34 partly over one, and 1 is clear of them.

The draws favour some windows: from the fifteenth draw on each new one
added five windows or fewer, and seed 32 added none. The windows that no draw judged lie mostly
over the SRAMs, whose layout is a black box that the deck takes as the
LEF's pins; the block's own shapes there are the wires on the layers above
the SRAMs, the SRAMs' pins and the rows at their edges. Further draws
would add few windows each; the rest stays open.

Release 1.0.1
-------------

The ring ECO of release 1.0.1 adds M8 and V8 only in four windows of the
grid: columns 48 (x 479.624 to 489.616 um) and 49 (x 489.616 to
499.608 um) in rows 0 and 11, along the east end of the south and north
edges. Three draws ran on release 1.0.1's GDS (sha1 e403f383...): the
default draw in signoff-3, and seeds 2 and 11 with
``signoff run signoff/vfe.toml --only drc --seed N -j 4 --out FOLDER`` in
the project's build (run drc-draws-3, 21 minutes each, side by side).
Seeds 2 and 11 were chosen because they had judged windows (48, 11) and
(48, 0) on release 1.0. All three drc checks passed with 0 judged markers
(97,241, 93,699 and 85,567 markers in rules that stock blocks break too),
and the draws chose the same windows as on release 1.0.

============================= ================= ==================================
Window                        Draw that judged  New metal in it
============================= ================= ==================================
(48, 0), south edge           seed 11           x 484.560 to 489.616 um of the
                                                ``VSS`` M8 side
(48, 11), north edge          seed 2            the same on the north side
(49, 0), south-east corner    none              x 489.616 to 498.448 um of the M8
                                                side and the corner via
(49, 11), north-east corner   none              the same on the north side
============================= ================= ==================================

The two corner windows lie almost wholly over the east coordinate SRAMs,
which carry no signal wire of the block, and no draw of the 27 on either
release has chosen a window of column 49 outside rows 4 to 7, where the
cells between the two SRAMs stand. The draw favours windows that hold
more signal wires, so further draws would seldom reach these two, and they
stay open.

To look for a seed that chooses a corner window, further draws on release
1.0.1's GDS were started and stopped as soon as their 120 windows had been
cut, before the deck ran, and their windows were placed on the grid. Of 22
such probes (seeds 100, 101, 400, 401, 700 to 708 and 800 to 808), eight
chose (48, 0) or (48, 11) and six chose windows of column 49 (rows 3, 5, 6,
7 and 9), but none chose (49, 0) or (49, 11). The probes judged nothing and
are not counted here, and no further draw was run.

``runs/drc_windows.csv`` was written again by ``make drc-windows`` with the
three draws of release 1.0.1 first and the 24 of release 1.0 after them, so
that a window judged on both releases names release 1.0.1's draw. The set
of judged windows is the same 527 of 600.

