First synthesis
===============

This is the first synthesis of the full RTL at the SS corner, with the
functional constraints (``constraints/vfe_func.sdc``). You repeat it with::

  make synth            # LANES = 2
  make equiv            # the netlist against the RTL

The RTL was the working tree on commit 74ecbab, with the hash unit, lanes,
quantizer, input buffer and top still uncommitted. Figures that rest on the
SRAM timing views are estimates, because those views are typical only.

Results
-------

At the planned ``LANES`` = 2 the block has 121,087 cells beside its 16 SRAMs.
``LANES`` = 1 was synthesized once with the same script to see where the
planned size of 88,000 cells falls.

========================== ============== ==============
Figure                     LANES = 2      LANES = 1
========================== ============== ==============
Cells (SRAMs aside)        121,087        77,308
Flops                      33,222         24,102
Clock gates                245            210
SLVT cells                 11,323 (9.4%)  6,503 (8.4%)
Cell area (um2)            19,311         12,807
SRAM area (um2)            13,845         13,845
Estimated slack (ps)       -24            +3
Estimated port slack (ps)  +108           +104
========================== ============== ==============

Slack is the estimate of synthesis, which counts wires, buffers at ports and
a clock tree. It is not a placed timing.

At ``LANES`` = 2 the cell count is 1.38 times the plan, and above the
110,000 cells that sign-off handles on this machine in one level. The cell
area is 1.52 times the 12,700 um2 of the floorplan estimate, so the outline
derived from it does not hold. ``LANES`` = 1 comes nearest the planned size.
The choice between them belongs to the specification, since the throughput
target is stated at ``LANES`` = 2.

The paths that miss by the estimate at ``LANES`` = 2 are the encoder's scale
multiply and the quantizer's multiply from the core's copy of the origin.

============================================= ================================================ ==========
From                                          To                                               Slack (ps)
============================================= ================================================ ==========
``u_encoder.accumulators[29]``                ``u_encoder.scale_pieces[76]``                   -24.1
``u_cfg_core.quantizer_copy[32]``             ``quantizer[0].u_quant_lane.low_z[5]``           -23.7
``u_cfg_core.quantizer_copy[17]``             ``quantizer[0].u_quant_lane.low_y[10]``          -21.9
============================================= ================================================ ==========

The accumulate path of the file read between -2 ps and -63 ps in earlier
runs of the same day, as its RTL changed, and is the next path to watch.

Settings decided by these runs
------------------------------

Three settings of the synthesis script were chosen in these runs.

The estimate times ports from the clock source, so every output lost the
whole depth of the clock tree (about 250 ps). The status and backbone outputs
then missed by 53 ps, which no logic can mend, and the latest paths between
registers stopped at the same slack. A zero clock latency in the
script takes the tree out of the port paths. Registers behind a clock gate
then launch 40 to 50 ps late in the estimate, which is pessimistic.

High effort gave 3,100 fewer cells, less SLVT and 33 ps better slack than the
default effort. Its netlist left the equivalence check without an answer
after 15 minutes, with 68,065 compare points undecided. The script therefore
keeps high effort but leaves out the rewrites that are hardest to prove,
which gives up about 24 ps of that gain.

============================== ======== ====== ================ =====================
Setting                        Cells    SLVT   Slack (ps)       Equivalence
============================== ======== ====== ================ =====================
Default effort, tree at ports  119,948  13.7%  -27 (ports -48)  not run
Default effort, zero latency   124,796  14.9%  -33              passed on earlier RTL
High effort                    121,652  9.6%   0                no answer
High effort, easier proof      121,087  9.4%   -24              passed in 30 s
============================== ======== ====== ================ =====================

The RTL still changed between these runs by up to a few hundred registers,
so differences of a few picoseconds or a few hundred cells are not
significant.

Checks
------

``make equiv`` proved the netlist equal to the RTL, with ``scan_en`` held at
0, ``scan_out`` left out and the SRAMs compared at their pins. Glitches on
clocks and resets are not looked for, because the two clocks are
asynchronous.

``signoff run signoff/vfe.toml --early build/synth/vfe_synth.v`` passed the
lock, constraint and exception checks and failed the SDC check in the
``shift`` mode only::

  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  FAIL  sdc          19 of 21 items passed
          fail input_delay/shift: bb_req_id[0], ... and 270 more: no [[timing.port]] gives input_ns
          fail output_delay/shift: bb_req_ready, ... and 247 more: no [[timing.port]] gives output_ns

The locked limits give port budgets for the ``func`` mode only. The sign-off
configuration needs a ``[[timing.port]]`` entry for the ``shift`` mode with
the 2 ns budgets of ``vfe_shift.sdc``, and one for ``scan_*`` in the
``func`` mode with its 100 ps, which counts once the chains are stitched.
With both entries in a scratch copy of the configuration, all four checks
passed on this netlist.

Not checked: placed timing, hold, the crossings check (which needs the final
netlist), and the clock gates' enable timing behind the tree.

Setting LANES
-------------

The synthesis of the committed RTL (commit 481af4e, with the non-blocking
hash unit and the spread H3 slots) gives the figures below.

========================== ==============
Figure                     LANES = 2
========================== ==============
Cells (SRAMs aside)        125,933
Flops                      33,918
Clock gates                255
SLVT cells                 17,298 (13.7%)
Cell area (um2)            19,877
Estimated slack (ps)       -25
========================== ==============

``LANES`` = 1 comes nearest the planned 88,000 cells (77,308 in the trial
above), but one lane takes at most one point a cycle, and its estimate on the
sustained workload is 0.74 points a cycle against the required 1.4.
``LANES`` = 3 is further from the plan in size. ``LANES`` stays at 2, and the
planned size in the specification is corrected to about 126,000 synthesized
cells, since no logic is added or removed to reach a count.

The largest units at ``LANES`` = 2 are the accumulator file (about 30,600
placed cells), the hash unit (26,700), the sort window (20,500), the encoder
(14,400) and the configuration copies (12,100), by the placed run on the
netlist of the previous day's RTL. Sign-off on this machine is expected to
need four cores at this size, which the machine's notes give as fitting at
113,000 cells and failing at 150,000. That is checked at the first whole
sign-off run.
