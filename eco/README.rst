ECO scripts of earlier layouts
==============================

The current flow builds the layout whole and needs no ECO. The scripts of
earlier metal-only ECOs stay here, outside the build and CI, and run in the
flow of the commit that each names.

================ ================================= ==================================
Folder           ECO                               Runs at
================ ================================= ==================================
``ring_1_0_1``   the ``VSS`` ring's east corners   commit cd76692 (release 1.0.1),
                 of release 1.0, in M8, V8 and M9  as the flow's ``12_ring_eco``
                 alone (``runs/ring_eco.rst``)     stage, with ``make check-eco``
================ ================================= ==================================

In ``ring_1_0_1``, ``12_ring_eco.tcl`` is the stage script (``flow/`` at that
commit), and ``compare_metal_only.py`` and ``spoil_layout.py`` are the
metal-only check and its self-test's spoiler (``scripts/`` at that commit).
