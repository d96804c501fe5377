Throughput estimate on the sustained workload
=============================================

The estimate runs the sustained workload of the *Brooklime-VFE
specification* (section *Sustained workload*) through a cycle-approximate
model of the planned pipeline, from the point stream to the backbone's
release of each sector. It measures points per cycle as the testbench does,
from the first accepted beat to the last, with the padding points of each
sector counted. Record SRAM accesses are every fill, write-back and encoder
read of the four record SRAMs, over the same points.

What was run
------------

.. code-block:: sh

   python3 model/workload.py
   python3 model/estimate.py
   python3 model/estimate.py --seed 2
   python3 model/estimate.py --seed 3

Each estimate takes 20 to 27 s on four processes and runs every case on
four sectors. The tables below are from seed 1. The scene of a case depends
only on the seed and the voxel range, so the rows of one voxel range share
their voxels and differ only in the points drawn per visit.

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
Voxels kept per sector                  268, 392, 310, 386
Points per sector                       10676, 15804, 12656, 15780
Points dropped at the probe limit       718 (1.3%)
======================================= ==========================

Note that the workload loses voxels at the probe limit, 3.4% of the points
at 500 voxels per sector. With the H3 constants of the specification,
neighbours along y take consecutive slots, so ground rings form long runs
of occupied slots that linear probing must cross.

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
Bank read that a point waits for            3 extra cycles (2 in one set of
                                            cases)
Recent-key table                            16 entries in insertion order, at
                                            most 2 added a cycle, so an entry
                                            lives at least 8 cycles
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

Results
-------

Points per cycle against points per voxel per sweep (ppvs), over the
default sectors of 200 to 500 voxels (344 on average):

====== ======= ======= ======= ============ ============ ==============
ppvs   L = 1   L = 2   L = 3   L = 2,       L = 2,       Record
                               2-cycle      16 lookups   accesses
                               reads        per lane     per point
====== ======= ======= ======= ============ ============ ==============
1.00   0.178   0.348   0.488   0.459        1.019        1.97
2.01   0.287   0.410   0.594   0.535        1.941        0.98
2.99   0.356   0.466   0.594   0.602        1.961        0.66
4.00   0.408   0.548   0.622   0.694        1.960        0.49
6.00   0.478   0.658   0.756   0.815        1.930        0.33
8.00   0.521   0.723   0.835   0.882        1.881        0.25
====== ======= ======= ======= ============ ============ ==============

The record accesses depend on the workload only. They are close to two per
visit (a fill and a write-back), because a voxel returns only after the
other voxels of its sector, and the file holds 16.

Points per cycle at L = 2 and 4 ppvs, against the voxels per sector:

======= =========== ============ ============== ============ ==========
Voxels  Points per  Dropped at   As specified   16 lookups   Record
        sector      probe limit                 per lane     accesses
                                                             per point
======= =========== ============ ============== ============ ==========
200     7989        0.0%         0.727          1.998        0.50
344     13729       1.3%         0.548          1.960        0.49
500     19984       3.4%         0.413          1.865        0.48
511     20431       3.4%         0.410          1.870        0.48
======= =========== ============ ============== ============ ==========

Conclusion for 1.4 points a cycle
---------------------------------

As specified, L = 2 does not reach 1.4 points a cycle anywhere in the range
that was run. At the stated workload it gives 0.55, and the best case is
0.73 (200 voxels per sector). Reads of two extra cycles raise this to 0.88
at most, and L = 3 to 0.84.

The hash lanes limit the rate. A voxel is visited once per sweep, so its key
left the 16-entry recent-key table several hundred voxels earlier. The first
point of every visit therefore reads a bank, and the lane holds it for the
read. The point of the same key in the lane above waits for it, and keys
that H3 placed away from their home slot read once more per probe. The lane
losses at 4 ppvs are these:

.. code-block:: text

   L = 2 at 4.00 points per voxel per sweep:
     lane-cycles lost per point:
       bank read, first probe       0.979
       waits for a lower lane       0.858
       bank read, later probe       0.730
       lane input empty             0.134
     bank reads per point 0.512

The fix is a non-blocking lookup. A lane parks a point whose probe needs a
bank read in a buffer of 16 points and takes the next point in the next
cycle. A point whose key is already in flight waits in the buffer for its ID
instead of holding the lane. Each lane then holds 16 points (key, slot,
probe count and payload) and compares every resolved key with the keys that
wait. Inserts are still decided in one cycle, so the recent-key table still
covers every insert in flight. Points leave a lane out of order, which the
sort window already allows within a sector. The specification's statement
that a lane takes one point a cycle while its first probes land on free
banks then holds.

=================================== ============== ============ ============
Case at L = 2                       As specified   8 lookups    16 lookups
                                                   per lane     per lane
=================================== ============== ============ ============
4 ppvs, 511 voxels                  0.410          1.501        1.870
8 ppvs, 511 voxels                  0.493          1.223        1.664
=================================== ============== ============ ============

With 16 points per lane, 1.4 points a cycle holds from 2 to 8 ppvs at 200 to
511 voxels per sector. Eight points are not enough at 511 voxels and 8 ppvs,
because each extra probe that H3 causes then holds a whole visit of points.
A hash that spreads neighbouring voxels over the table would reduce those
probes. Below about 1.5 ppvs the file limits the rate to about one point a
cycle, because every point is then a new visit that needs the single evict
port and two record accesses.

Seeds 2 and 3 give the same picture. As specified, no case passes 0.99
points a cycle at L = 2 (1.17 with reads of two extra cycles) or 1.19 at
L = 3. With 16 points per lane, every case from 2 to 8 ppvs gives at least
1.74, while 8 points give 1.33 at 511 voxels and 8 ppvs.

What the estimate leaves out
----------------------------

* Ready signals act in the cycle they are computed. The registered ready of
  every unit boundary adds latency that the model ignores, and the buffers
  it needs are not sized here.
* The sort network, the segment reduction and the tag stage are fixed
  latencies, and segment reduction never limits the rate.
* The backbone is always ready, and no configuration update happens.
* Three seeds were run, and the model has not been compared with the RTL.
  The testbench run ``test=workload`` gives the measured figure.
* The non-blocking lookup was estimated only at L = 2. Its timing and area
  have not been checked.
