Throughput estimate on the sustained workload
=============================================

The estimate runs the sustained workload of the *Brooklime-VFE
specification* (section *Sustained workload*) through a cycle-approximate
model of the pipeline, from the point stream to the backbone's release of
each sector. It measures points per cycle as the testbench does, from the
first accepted beat to the last, with the padding points of each sector
counted. Record SRAM accesses are every fill, write-back and encoder read of
the four record SRAMs, over the same points.

Two hash lookups are modelled. The blocking lookup is the one first
planned, run with the first H3 constants, and gives the figures before the
change. The revised lookup follows the specification as it now stands
(sections *Hash table* and *Hash lookup*), with its H3 constants.

What was run
------------

.. code-block:: sh

   python3 model/workload.py
   python3 model/workload.py --voxels 511 511
   python3 model/estimate.py --seed 1
   python3 model/estimate.py --seed 2
   python3 model/estimate.py --seed 3

Each estimate makes 74 runs of four sectors and takes 33 to 39 s on four
processes. Both lookups run at L = 1, 2 and 3 over 1 to 8 points per voxel
per sweep (ppvs) with 200 to 500 voxels per sector, and at L = 2 with 200,
500 and 511 voxels per sector. Two more runs give the blocking lookup with
the new constants at 4 ppvs. The tables below are from seed 1. The scene
of a case depends only on the seed and the voxel range, so the rows of one
voxel range share their voxels and differ only in the points drawn per
visit.

Workload
--------

Each sector is a 5 degree azimuth wedge holding one wall, one to three poles
and ground rings out from 3.5 m, on a grid of 20 cm in x and y and 25 cm in
z. A voxel receives its points of one sweep together, and the visits of a
sweep follow the azimuth of the voxels. Ten sweeps are delivered one after
the other within each sector. The default run gives the following figures.

======================================= ==========================
Figure                                  Value
======================================= ==========================
Sectors                                 4
Points per voxel per sweep (mean)       4.00
Voxels per sector                       268, 394, 317, 395
Points per sector                       10676, 15804, 12656, 15780
Points dropped at the probe limit       0
======================================= ==========================

With the new H3 constants the probe limit drops 201 of 81,724 points (0.2%)
at 511 voxels per sector. With the first constants it dropped 718 points
(1.3%) of the default run and 2,802 (3.4%) at 511 voxels, because neighbours
along y took consecutive slots and ground rings formed long runs of occupied
slots.

Model settings
--------------

The model follows the units of the specification. Where the specification
gives no figure, the value below is assumed.

=========================================== ===================================
Item                                        Setting
=========================================== ===================================
Input buffer and point FIFO                 16 points, one beat a cycle
Quantizer                                   3 stages, first group of a sector
                                            4 cycles after the previous one
Lane input FIFO                             8 points
Blocking lookup                             one point in a lane, held 3 extra
                                            cycles by each bank read, and a
                                            point whose key a lower lane is
                                            looking up waits for it
Compare stage (revised)                     one point a cycle, compared in the
                                            cycle it leaves the lane FIFO
Read pipeline (revised)                     row compared two cycles after the
                                            read, a miss back in the compare
                                            stage one cycle later
Compare stage order (revised)               a point that stays (lost bank,
                                            lost insert, slot match), then a
                                            returned miss, then the lane FIFO
Lost insert (revised)                       stays in the compare stage and
                                            tries again in the next cycle
Output buffer (revised)                     4 points, two in and one out a
                                            cycle, and a point enters the
                                            compare stage only when the buffer
                                            has room for it and for every read
                                            in flight
Recent-key table                            16 entries in insertion order, at
                                            most 2 added a cycle, inserts
                                            before read hits
Inserts                                     2 a cycle, one a bank, bank write
                                            in the next cycle ahead of reads
Sort window                                 8L points, 6 cycles, 2 windows
                                            queued before the lanes stall
File victim                                 among the 4 least recently used
                                            entries without a fill, other
                                            parity first, then clean
File ports                                  2L updates, 1 evict and 1 fill
                                            merge a cycle, fill in 3 cycles
Record SRAM                                 1 access a cycle, fill first
                                            unless the write-back buffer
                                            (4 records) is full
Encoder                                     ceil(8/L) cycles a voxel plus 12
Backbone                                    one request a cycle, 5-cycle
                                            latency, release after the last
                                            response
=========================================== ===================================

The output buffer size hardly matters. With 6 or 16 points, seed 1 at
L = 2 gives the same rate at 4 ppvs (200 to 500 voxels) and at 8 ppvs (511
voxels), and at most 0.003 more at 1 ppvs.

Results
-------

Before: blocking lookup, first H3 constants. Points per cycle against ppvs,
over 200 to 500 voxels per sector (344 on average) and at L = 2 for fixed
voxel counts:

====== ======= ======= ======= ========== ========== ==========
ppvs   L = 1   L = 2   L = 3   L = 2,     L = 2,     L = 2,
                               200        500        511
====== ======= ======= ======= ========== ========== ==========
1.00   0.178   0.348   0.488   0.427      0.271      0.269
2.01   0.287   0.410   0.594   0.518      0.324      0.326
2.99   0.356   0.466   0.594   0.600      0.364      0.361
4.00   0.408   0.548   0.622   0.727      0.413      0.410
6.00   0.478   0.658   0.756   0.923      0.466      0.463
8.00   0.521   0.723   0.835   1.065      0.496      0.493
====== ======= ======= ======= ========== ========== ==========

After: revised lookup, new H3 constants, on the same workloads:

====== ======= ======= ======= ========== ========== ========== ==========
ppvs   L = 1   L = 2   L = 3   L = 2,     L = 2,     L = 2,     Record
                               200        500        511        accesses
                                                                per point
====== ======= ======= ======= ========== ========== ========== ==========
1.00   0.869   1.004   1.006   1.008      1.002      1.000      2.00
2.01   0.872   1.667   2.003   1.826      1.451      1.442      1.00
2.99   0.881   1.718   2.444   1.883      1.490      1.483      0.67
4.00   0.900   1.729   2.525   1.890      1.509      1.497      0.50
6.00   0.931   1.742   2.568   1.899      1.521      1.512      0.33
8.00   0.947   1.800   2.585   1.925      1.605      1.595      0.25
====== ======= ======= ======= ========== ========== ========== ==========

The record accesses depend on the workload and hardly on the lookup (the
blocking lookup gives up to 1.3% fewer, for the points that it drops). They
are close to two per visit, a fill and a write-back, because a voxel returns
only after the other voxels of its sector and the file holds 16. They do not
change with the voxel count.

Where 1.4 points a cycle holds
------------------------------

With the revised lookup, L = 2 gives at least 1.4 points a cycle from 2 to
8 ppvs at every voxel count from 200 to 511 per sector, in all three seeds.
The lowest figure in that range is 1.41 (seed 2, 511 voxels, 2 ppvs). The
stated workload gives 1.66 to 1.77 over the three seeds, and 511 voxels at
4 ppvs gives 1.47 to 1.50.

At 1 ppvs the rate is 1.00 at L = 2 and 3. Every point is then a visit of
its own, and each visit needs a victim through the single evict port, so
the file takes one new voxel a cycle. The ppvs at which the rate crosses 1.4
lies between 1 and 2 and was not run.

The blocking lookup reaches 1.4 nowhere. Over the three seeds its best L = 2
figure is 1.09 (200 voxels, 8 ppvs), and its best at L = 3 is 1.19.

Losses at the stated workload
-----------------------------

The estimate prints the lane-cycles lost per point at L = 2 and 4 ppvs. A
lane-cycle is lost when the lane takes no point from its input FIFO.

.. code-block:: text

   as planned, L = 2 at 4.00 points per voxel per sweep:
     lane-cycles lost per point:
       bank read, first probe       0.979
       waits for a lower lane       0.858
       bank read, later probe       0.730
       lane input empty             0.134
     bank reads per point 0.512

   as revised, L = 2 at 4.00 points per voxel per sweep:
     lane-cycles lost per point:
       bank read missed             0.129
       lane input empty             0.079
       bank conflict                0.019
       slot of a recent key         0.003
     bank reads per point 0.575

With the revised lookup, the main loss is a missed read that comes back to
the compare stage ahead of a new point. The first points of a visit all miss
the table and read the bank, and for a key that lies past its home slot each
of them misses once per extra probe. At 511 voxels the table is half full,
more keys lie past their home slot, and this loss rises to 0.29. Bank reads
per point rise from 0.51 to 0.58 because several points of one key read the
same row before the first hit adds the key to the table. Note that the lane
FIFO runs empty when the other lane stops the groups and around sector
boundaries.

Seeds 2 and 3 give the same picture, and the run record *Non-blocking hash
lookup* compares the two lookups at the stated workload in all three seeds.

What the estimate leaves out
----------------------------

* Ready signals act in the cycle they are computed. The registered ready of
  every unit boundary adds latency that the model ignores, and the buffers
  it needs are not sized here.
* A lane has no stage between its FIFO and the compare stage, and the model
  does not count the latency of the lookup beyond its read pipeline. Extra
  latency costs cycles only at sector boundaries, where the lanes drain.
* The sort network, the segment reduction and the tag stage are fixed
  latencies, and segment reduction never limits the rate.
* The backbone is always ready, and no configuration update happens.
* Three seeds were run, and the model has not been compared with the RTL.
  The testbench run ``test=workload`` gives the measured figure.
* The timing and area of the revised lookup have not been checked.
