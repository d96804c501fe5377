Sector count of the configuration core
======================================

An update could load its encoder fields at the wrong sector. The core notes
the served sector by counting the groups that start a sector at the
quantizer and the encoder starts, and loads the encoder copy at the encoder
start whose count equals the noted one. Both counts were 3 bits wide, on the
belief that at most three sectors lie between the two points.

That belief holds only while every sector brings points to the hash unit. A
sector whose points all lie outside the grid leaves the quantizer at once,
and its end marker waits as a single entry in each lane's input queue while
the hash unit waits for a free buffer set. With the backbone holding one
offer, ten sectors were past the quantizer and not yet started on the
encoder when the core saw an update. The update was noted as sector 12,
which is 4 modulo 8, so the encoder copy was loaded when the encoder
started sector 4. Sectors 4 to 11 then came out with the old grid and the
new weights, biases, scales and shifts. Nothing at the ports showed it.

Fix
---

The number of sectors between the two points follows from the queues, for
every ``LANES``:

=============================================== =======
Where the sector stands                          Sectors
=============================================== =======
still leaving the input buffer                   1
end marker in lane 0's input queue (16 entries)  16
end marker in the quantizer, whose three stages  1
carry at most one because the input buffer
keeps four cycles between sectors
holding a buffer set, end marker taken           2
Total                                            20
=============================================== =======

The counts are now 5 bits wide and wrap at 32. An assertion in ``cfg_core``
checks in every cycle of an RTL simulation that the difference of the two
counts is at most 20. The difference moves by at most one a cycle, so it
cannot pass the bound unseen. Every other unit knows a sector by its buffer
set, which the sector holds from its start in the hash unit until its
release, so no other count carries the same assumption.

Tests
-----

The top-level testbench's ``test=config`` ends with a case of this kind: a
configuration with 16 cm voxels, two sectors of 40 points with the first
offer held, and 26 one-beat sectors. Every third one-beat sector has its
last point inside the grid and the rest have all four outside, so each
takes a single entry of every lane's input queue at any ``LANES``, and the
stream stops with about as many sectors between the quantizer and the
encoder start as the bound allows. Once the stream stops, a 352-bit shift
moves a second grid (48 cm higher in x) and other encoder fields into place,
and the update is requested. Sectors past the input buffer must keep the old
configuration throughout, the last three beats taken (the input buffer's
port register and two slots) may take either, and the four 8-point sectors
sent afterwards must take the new one. The run fails unless at least 14
sectors were taken before the stream stopped, which leaves at least nine
past the input buffer and not yet started on the encoder.

The configuration unit testbench serves an update behind 19 queued sectors
and checks that the encoder copy loads at the served sector's start, and its
random traffic now queues up to 20 sectors. ``tb/unit/run_cfg_bound.sh``
runs it once with 21 sectors queued, where the assertion must stop the run.

All runs were made with Verilator 5.046. "Before" is the RTL of commit
f5e096e, "after" that of commit ae52fa6, each with the new testbenches.

============================== ======= ============================================
Run                            Before  After
============================== ======= ============================================
``test=config``, LANES = 2     FAIL    pass; 17 of 28 sectors taken before the
                                       stream stopped
``test=config``, LANES = 3     FAIL    pass; 17 of 28 taken
``test=config``, LANES = 1     FAIL    pass; 17 of 28 taken
unit testbench, seeds 1 to 3   FAIL    pass
bound self-test                FAIL    pass (the assertion stops the run)
============================== ======= ============================================

Before the fix, ``test=config`` at LANES = 2 failed on sectors 7, 10 and 13
of the case, the sectors with a voxel inside the grid between the aliased
load and the served sector, and at LANES = 1 and 3 on the same three:

.. code-block:: text

   [135000] config queued: stream stopped after 17 of 28 sectors
   BENCH ERROR cycle 140246: sector 20: 1 voxels against 1 expected with configuration 7
   BENCH ERROR cycle 140335: sector 23: 1 voxels against 1 expected with configuration 7
   BENCH ERROR cycle 140424: sector 26: 1 voxels against 1 expected with configuration 7
   BENCH FAIL: 3 errors in test config

An earlier form of the case, with fourteen one-beat sectors of which four
held four points of one voxel, failed the same way at LANES = 2 and 3 and
stopped after only 11 sectors at LANES = 1, where each such sector takes
four entries of lane 0's queue. The final form gives every one-beat sector
one entry at any ``LANES``.

The unit testbench failed in its new directed case, where the encoder copy
loaded at the fourth of the 19 encoder starts ahead of the served sector. The
bound self-test failed because the old core has no assertion.

``LANES`` other than 2 was run by a copy of the top-level testbench whose
``dut`` instance sets the parameter. The testbench itself, as sign-off runs
it, sets no parameter.

The whole bench at LANES = 2 after the fix: 12 of 12 runs pass in 18.7 s,
``test=config`` in 3.2 s, and ``test=workload`` still gives 1.742 points a
cycle.
