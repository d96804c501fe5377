Non-blocking hash lookup
========================

The first throughput estimate (run record *Throughput estimate on the
sustained workload*) gave 0.55 points a cycle at L = 2 on the sustained
workload, against the 1.4 that the specification requires. The hash lanes
set that rate, so the lookup and the H3 constants of the *Brooklime-VFE
specification* were changed (sections *Hash table*, *Throughput* and *Hash
lookup*). This record gives the cause, the change and the figures before
and after.

Cause
-----

A voxel of the workload is visited once per sweep, so by its next visit its
key has left the 16-entry recent-key table several hundred voxels earlier.
The first point of every visit therefore reads a bank. In the blocking
lookup the lane held that point for the three extra cycles of the read, and
a point of the same key in the other lane waited for it. The first H3
constants made this worse. They mapped neighbours along y to consecutive
slots, so ground rings formed long runs of occupied slots, each extra probe
cost another read, and in seed 1 the probe limit dropped 1.3% of the
points (3.4% at 511 voxels per sector).

The losses at the stated workload (seed 1, 4 points per voxel per sweep)
show both effects:

.. code-block:: text

   as planned, L = 2 at 4.00 points per voxel per sweep:
     lane-cycles lost per point:
       bank read, first probe       0.979
       waits for a lower lane       0.858
       bank read, later probe       0.730
       lane input empty             0.134
     bank reads per point 0.512
     points dropped at the probe limit 718, with 511 voxels 0

Change
------

The lookup no longer blocks its lane. A compare stage takes one point a
cycle and matches its key and slot against the recent-key table and the
inserts of lower lanes. A point whose key misses the table and whose slot is
valid reads the bank and enters a read pipeline, while the compare stage
takes the next point. The row is registered at the macro output and
compared two cycles after the read. A hit adds the key to the table if
fewer than two entries are added in that cycle, and a miss returns to the
compare stage for the next slot, ahead of new points. Several points of one
key may read the same row. A bank conflict goes to the lower lane, and the
other retries in the next cycle. At most two inserts are decided a cycle,
one per bank. Each lane's output buffer takes two points a cycle and gives
one, and the sort window accepts points in any order within a sector.

The new H3 constants have linearly independent columns for the five low
bits of ``i_x`` and of ``i_y``, so an aligned 32 x 32 patch of ground lands
on 1024 distinct home slots. Over seeds 1 to 3 at 4 points per voxel per
sweep, with 200 to 500 and with 511 voxels per sector, the reference
model's probe-limit drops fell from 8,912 to 401 points.

Before and after
----------------

Points per cycle at L = 2 and 4 points per voxel per sweep. The middle
column keeps the blocking lookup with the new constants, to separate the two
changes.

=============== ===== ============ ============ ========== ===============
Voxels per      Seed  Blocking,    Blocking,    Revised    Probe-limit
sector                first H3     new H3                  drops, first
                                                           and new H3
=============== ===== ============ ============ ========== ===============
200 to 500      1     0.548        0.759        1.729      718, 0
200 to 500      2     0.684        0.773        1.765      82, 0
200 to 500      3     0.528        0.733        1.657      796, 0
511             1     0.410        0.651        1.497      2802, 201
511             2     0.429        0.651        1.469      2329, 40
511             3     0.421        0.652        1.488      2185, 160
=============== ===== ============ ============ ========== ===============

The new constants alone raise the blocking lookup to 0.65 to 0.77, because
the lane still waits for each first read. The revised lookup clears 1.4 in
every row. Its remaining losses at the stated workload are these:

.. code-block:: text

   as revised, L = 2 at 4.00 points per voxel per sweep:
     lane-cycles lost per point:
       bank read missed             0.129
       lane input empty             0.079
       bank conflict                0.019
       slot of a recent key         0.003
     bank reads per point 0.575

Over the full range of the estimate, the revised lookup holds 1.4 points a
cycle at L = 2 from 2 to 8 points per voxel per sweep and from 200 to 511
voxels per sector. The margin is smallest with full sectors. Seed 2 gives
1.41 at 511 voxels and 2 points per voxel per sweep. At 1 point per voxel
per sweep the file's single evict port limits the revised lookup to 1.0.

What remains unchecked
----------------------

* The RTL timing of the compare stage, which matches a key and a slot
  against 16 table entries and the inserts of lower lanes in one cycle, has
  not been checked at 714 ps.
* The area of the read pipeline, the return path and the output buffers is
  not yet counted against the planned cell count.
* The rate rests on the model only. The testbench's run ``test=workload``
  will give the measured figure once the hash unit runs in the full RTL.
* The specification does not size the output buffer or say what a point
  that loses the insert limit does. The model uses four points and a retry
  in the next cycle. With 6 or 16 points the rate rises by at most 0.003.
