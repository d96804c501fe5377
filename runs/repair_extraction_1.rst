Repair on sign-off's extraction and the grid from its stage
===========================================================

Run repair-extraction-1 moved the post-route repair and the flow's final
reports onto the extraction that sign-off reads, and built the first full
layout of release 1.1 with both supply rings whole from the power grid
stage. It used release 1.0.1's synthesized netlist throughout (sha1
0ffab86c...).

Cause and fix
-------------

Up to release 1.0.1 the repair stage and the finish stage extracted the
routed layout in the router. From the same rules that extractor reads 9.8%
more wire capacitance than OpenRCX, which sign-off runs, so the flow read
+5.1 ps of setup at SS on release 1.0.1 where sign-off read +14.5 ps (setup
correlation run record). The router's timer also adds delay where several
inputs of one gate switch together, and OpenSTA does not.

Both stages now write the routed layout as a DEF and have OpenROAD extract
it with the kit's rules and ``setRC.tcl`` (``flow/extract.tcl``). The SPEF
is read once for each of the four scenes, and the constraints are read
again after it, so that the port budgets count from the routed tree. The
repair stage extracts the routed database before it repairs and again after
it has routed the repair's changes. The finish stage extracts
``final.def`` into ``final.spef``, which ``make check-flow``, ``make
flow-reports`` and ``make views`` read in place of their own extraction.
The router's timing hook in ``tools/`` times the inputs of a gate one by
one wherever a routed layout is timed.

The router keeps the SPEF's figures for every net that its repair leaves
alone. It removes the wires of the nets that it changes and times them on
estimates of its own, which scattered by about 14% either way about the
extraction after the route, and it gave its new nets 25% more capacitance
at the median (``tools/README.rst``). The stage therefore judges its result
only on the second extraction.

Correlation on release 1.0.1's layout
-------------------------------------

The finish stage was run on release 1.0.1's repaired database
(``10_eco.odb`` of the release, in a folder of its own). Its ``final.def``
equals release 1.0's below the header, and its ``final.spef`` equals the
SPEF of sign-off run signoff-3 byte for byte below the header, although
sign-off extracted the DEF after the ring ECO. The worst slack per scene,
from a session that loads the finished database as the finish stage does
and prints three digits, against signoff-3:

================================ ============ ============ ==========
Worst slack (ps)                 Flow         Sign-off     Difference
================================ ============ ============ ==========
Setup, ``func``, SS              +14.472      +14.502      -0.030
Hold, ``func``, SS               +20.113      +20.108      +0.005
Setup, ``func``, FF              +164.380     +164.755     -0.375
Hold, ``func``, FF               +8.093       +8.090       +0.003
Setup, ``shift``, SS             +2200.363    +2200.048    +0.315
Hold, ``shift``, FF              +8.093       +8.090       +0.003
================================ ============ ============ ==========

The worst setup path is sign-off's own, ``u_encoder.terms[562]`` to
``u_encoder.partials[142]``. The flow summary of ``make check-flow``, which
loads one corner at a time and reads the SPEF before the constraints, as
sign-off does, gives the same +14.472 ps. Without the timing hook the
four-scene session read +13.083 ps, because the router then adds delay
where the inputs of one gate switch together. TT was not compared.

``make setup-correlation`` now takes the flow's side from the finish
stage's SPEF and times the router's sessions with the hook. Run on the same
finished database and signoff-3's output, its two lists of the 20 worst
setup endpoints are the same 20, and every endpoint's worst path agrees
with sign-off's within 0.1 ps. Its table, in part:

.. code-block:: text

   Worst setup slack: flow 14.5 ps, sign-off 14.5 ps, difference 0.0 ps
     flow: 14.47 ps
     router_flow_rc: 14.47 ps
     opensta_flow_rc: 14.50 ps
     opensta_signoff_rc: 14.50 ps
     signoff: 14.50 ps
     router_signoff_rc: 14.47 ps
     opensta_extraction: 14.50 ps
   every net (157785): capacitance 166.0 pF in the flow's, 166.0 pF in sign-off's (+0.0%), per net median +0.0%; resistance 51.45 and 51.45 Mohm (+0.0%)

The last 0.03 ps on the worst path is the router's timer against OpenSTA on
the same SPEF. The port budgets still count from different registers in the
router and in OpenSTA, which moves the ``bb_*`` paths by 0.1 ps or less.

The repair on release 1.0.1's routed database
---------------------------------------------

Run on release 1.0.1's ``9_detail_route.odb``, the repair stage read
+14.5 ps of setup at SS before the repair, above the 5 ps margin, so it
added no setup cells. Hold at FF was +5.6 ps before it and +8.1 ps after
it. Release 1.0.1's own repair, on the router's extraction, read +5.1 ps
and +5.9 ps before it.

============================== ================= =================== ====================
Repair                         Cells added       Area added (um2)    Cells
============================== ================= =================== ====================
Release 1.0.1                  3,929             229.17              3,927 HB1xp67, 2 BUFx2
This run, 1.0.1's routed DB    3,930             229.21              3,929 HB1xp67, 1 BUFx2
Full flow below                3,930             229.21              the same
============================== ================= =================== ====================

Every cell is a hold buffer. The repair pads endpoints that meet the hold
margin only narrowly, which the extraction hardly changes.

Full flow with both parts
-------------------------

The whole flow ran from the floorplan at commit 99229a3 with::

  make -o build/synth/vfe_synth.v FLOW_THREADS=4 flow-final flow-reports check-flow check-floorplan

It took 15 minutes and passed every check that it runs. Synthesis was held
back with ``-o``, because the new line in ``tools/tools.mk`` changes the
synthesis stamp, and the netlist is release 1.0.1's. Up to the routed
database every cell stands where it stood in release 1.0.1, since the new
grid changes only M8 and V8 at the east end. The repair's hold buffers
differ in name and place from the release's.

=================================== ============== ================
Figure                              Release 1.0.1  This run
=================================== ============== ================
Router violations                   0              0
Antenna violations                  0              0
Global route, gcell edges short     0              0
Setup at SS, ``make check-flow``    +5.1 ps        +14.2 ps
Setup at SS, finish stage           +5.1 ps        +14.5 ps
Hold at FF                          +8.1 ps        +8.1 ps
Repair's cells                      3,929          3,930
Placed cells                        152,900        152,901
Cell area                           24,015 um2     24,015.4 um2
SLVT share                          15.3%          15.3%
``clk`` latency at SS, mean         362.1 ps       365.7 ps
``clk`` latency at SS, largest      377.2 ps       381.4 ps
``clk`` skew at SS                  29.3 ps        29.1 ps
=================================== ============== ================

The two setup figures of this run differ on one port path, because the
port budgets count from the register nearest the mean clock arrival, and
each session picks its own. ``make check-flow`` loads one corner at a time
and reads the SPEF before the constraints, as sign-off does, but the
router still picks another register than OpenSTA. The repair and finish
stages load SS and FF together and pick the register nearest the mean at
both. OpenSTA in OpenROAD, loaded as sign-off loads and reading the flow's
``final.spef`` (the correlation script's sign-off order, with the kit's
libraries), stands in for sign-off on this layout:

=============================== ============== ==================================
Session                         Worst (ps)     Worst path
=============================== ============== ==================================
``make check-flow``             +14.173        ``bb_rsp_ready`` to
                                               ``u_bb_port.read_pointer[2]``
Finish stage                    +14.469        ``u_encoder.partials[142]``
                                               (+15.052 on the port path)
OpenSTA as sign-off loads       +14.480        the port path (+14.499 on
                                               ``u_encoder.partials[142]``)
=============================== ============== ==================================

Both flow figures lie within 0.4 ps of OpenSTA's. The port path reads
0.3 ps worse in check-flow and 0.6 ps better in the repair's own loading,
which the 5 ps margin covers.

The clock figures are those of ``make flow-reports``, on the router's
extraction in release 1.0.1 and on OpenROAD's now. The tree is the same,
and the new mean and skew equal those that sign-off measured on release
1.0.1 (365.7 ps and 29.1 ps in signoff-2).

The grid
--------

Every special shape and via of ``VDD`` and ``VSS`` in the finished database
was listed and compared with release 1.0.1's, which holds the ring ECO.
Both lists hold 169,399 shapes and vias. They differ only here:

.. code-block:: text

   release 1.0.1   VSS M8 RING 1.160 1.160 484.560 1.560 and 484.560 1.160 498.448 1.560
                   VSS M8 RING 1.160 113.190 484.560 113.590 and 484.560 113.190 498.448 113.590
   this run        VSS M8 RING 1.160 1.160 498.448 1.560
                   VSS M8 RING 1.160 113.190 498.448 113.590
                   VSS via8_9_800_400_3_7_114_114 STRIPE 494.758 1.360
                   VSS via8_9_800_400_3_7_114_114 STRIPE 494.758 113.390

Both rings are closed with four corner vias each, and the ``VSS`` strap over
the east stack meets both M8 sides of its ring through a via of the same
kind as every other strap. By layer the two nets carry the same number of
shapes and the same area on M1, M2, M5, M6, M8 and M9, and the same vias,
but for the two fewer ``VSS`` M8 shapes and the two more ``VSS`` V8 vias. The power grid stage's own check found every shape
of both nets connected, and the flow summary counts no unconnected supply
pin and no failed net.

Views
-----

After the run, ``make flow-gds views check-views`` merged the GDS and built
the views from ``final.spef``, and every check passed. Each Liberty model
agrees with flat timing of the routed block in OpenSTA within 4.1 ps
(``ring_out`` at FF, in both modes), against 3.8 ps on release 1.0.1. The
limit is 5 ps.

What was not run
----------------

Sign-off was not run on the new layout, so its timing, ``ir``, ``grid`` and
DRC figures for release 1.1 are not known. The drop check feeds each net at
its M9 pins, which are unchanged, so its figures should stay at release
1.0.1's (1.40% on ``VDD``, 1.47% on ``VSS`` at 54.1 mW). Its ``VSS`` report
near the east stack (x above 484 um, y = 1.36 and 113.39 um) is where the
change lies. The new power goal (``power_mw`` at most 48.7) was not
judged, and release 1.0.1's netlist reads 54.13 mW, so it
will fail until the power work of release 1.1 lands. The figures of the
router's repair on SPEF parasitics come from scratch sessions that were not
kept.
