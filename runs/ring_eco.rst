Ring ECO of release 1.0.1
=========================

Release 1.0's layout (route-4, rebuilt byte for byte by release-1) has a
``VSS`` ring whose M8 sides stop at x = 484.560 um, while its M9 east side
stands at x = 498.248 um. The two sides meet through no via, so the east
side joins the grid only through the M8 straps. Run ring-eco-1 found the
cause, mended the ring by a metal-only ECO on release 1.0's finished
database, and compared the result with release 1.0's layout. The whole
sign-off of the mended layout is release-2 (`release_2.rst`).

Cause
-----

The power grid stage was run again on release 1.0's floorplan database
(``1_floorplan.odb``), changing one setting of the macro grid at a time and
listing the ring's shapes and the V8 vias near the north and south edges.

=================================== ============================ ==============================
Macro grid halo (left bottom right  ``VSS`` ring's M8 sides       Vias at the ``VSS`` east side
top)                                                              and the strap at x 494.758 um
=================================== ============================ ==============================
1.08 um on every side (release)     x 1.160 to 484.560 um        none
none                                x 1.160 to 498.448 um        both corners, both crossings
1.08, 1.08, 0, 1.08 um              x 1.160 to 498.448 um        both corners, both crossings
halo stopped at the core's edge     x 1.160 to 498.448 um        both corners, both crossings
=================================== ============================ ==============================

The two coordinate SRAMs of the east stack stand flush with the core's east
edge at x = 497.448 um (the south one on the core's south edge, the north
one 0.03 um below its north edge). A halo of 1.08 um there reaches
x = 498.528 um and y = 1.08 and 113.64 um, over both east corners of the
``VSS`` ring. The grid generator made no via at those corners and trimmed
each M8 side back to its last via, on the ``VSS`` core strap at
x = 484.160 um (east edge 484.560 um). The ``VDD`` ring lies beyond the
halo and is whole. The last row is the new setting
``macro_grid_halo_in_core`` (off in this release): with it on, the only
supply shapes that differ from the release's stage, in a sorted comparison
of the two DEFs' special nets, are the two longer M8 sides, the two corner
vias and the two vias to the strap at x = 494.758 um.

Change
------

Stage ``12_ring_eco`` reads ``11_finish.odb`` and, for each ring, extends an
M8 side that stops short of an M9 side to that side's far edge, then adds
the corner via where it is missing, of the kind used at the ring's other
corners. Its report (``build/flow/reports/ring_eco.txt``):

.. code-block:: text

   VSS M8 484.560 113.190 498.448 113.590
   VSS via8_9_400_400_3_4_114_114 498.248 113.390
   VSS M8 484.560 1.160 498.448 1.560
   VSS via8_9_400_400_3_4_114_114 498.248 1.360

The router's grid check on the changed database found every shape of both
nets connected. The stage writes ``build/flow/eco/final.def`` and
``final.v``, and the GDS is merged again from that DEF. Fill is the
finish stage's filler cells, which the ECO leaves in place. The new M8
runs under the ``VDD`` strap at x = 490.978 um and the ``VSS`` strap at
x = 494.758 um, with no via to the latter, because the ECO adds only the
ring's own corners.

Metal-only comparison
---------------------

``make check-eco`` compares release 1.0.1 with release 1.0. The final
netlists are byte for byte equal, and ``scripts/compare_metal_only.py``
reads both DEFs and both GDS files:

.. code-block:: text

   PASS DEF instances: 659623 with 0 added, 0 removed and 0 with another master, place or orientation
   PASS DEF pins: 562, the same shapes and places
   PASS DEF signal nets: 157966, the same wires
   PASS DEF supply shapes off M8, M9, V8: 135812, 0 added and 0 removed
     DEF supply shapes on M8, M9, V8: 4 added, 0 removed
   PASS no cell draws the layers that may differ (M8, M9, V8)
   PASS cells: 395, 0 differ off the allowed layers
   PASS top instances: 2420563, 0 placed differently off the allowed layers, 2 vias on them
   PASS top shapes off the allowed layers: 0 layers differ
   Change on the allowed layers, flattened
     layer     shapes before  shapes after  area added um2  area removed um2
     M8                49694         49698          11.110             0.000
     V8                73246         73270           0.038             0.000
     M9                17182         17184           0.000             0.000
   PASS: build/flow/eco/final.gds differs from build/flow/final.gds on M8, M9, V8 alone

The added M8 area is the two sides, 13.888 by 0.4 um each, and the 24 new
cuts are the two corner vias of 3 by 4 cuts. The vias' M9 pads lie within
the ring's M9 side, so M9 gains two shapes and no area.

The comparison's self-test (``make check-eco-selftest``, in ``make ci``)
spoils the ECO's layout twice. A standard cell moved east by one site in
the DEF and the GDS failed the DEF instance and the top instance checks,
and one M1 box of 0.1 by 0.018 um drawn in the GDS alone failed the top
shape check. Both failed for that reason alone.

Sign-off's frozen check (the configuration's ``[frozen]`` table, start
``build/flow/final.def``) passed all 24 items on the changed layout:
ports, netlist, clock tree, logic, placement, base layers, pins, pin order,
outline and every layer from V0 to V7 unchanged, with 0 cells added,
removed, resized or moved and one net (``VSS``) routed again. A first try
named the start as ``11_finish.odb``, which sign-off's own OpenROAD could not
read (database schema 0.139 against its 0.129), and a second one listed
M8, V8 and M9 as the frozen layers, which the table takes as the layers to
keep; both were corrected before the release run.

Release 1.0 is still built
--------------------------

The stage scripts of release 1.0 are unchanged but for the off setting
above, and ``make LAYOUT=1.0 flow-gds`` builds release 1.0's layout. After
that setting was added, the flow rebuilt every stage from the floorplan
(in about seven minutes at eight threads) and release 1.0's GDS came out
byte for byte as before (sha1 a9e5bb7f7a1f420b5ea5d466d7e60ffc1e1f8f5d).
Release 1.0.1's GDS has sha1 e403f383c6783f2bcc944382a64881a9ec618c6f.

The routed layout picture draws the signal wires, macros and pins, not the
supplies. ``make flow-picture-routed`` from release 1.0.1's DEF gave a
picture equal pixel for pixel to ``runs/layout_routed.png``, which stands.
