Brooklime-VFE specification
===========================

Brooklime-VFE is the dynamic voxelizer and voxel feature encoder of the lidar
perception accelerator. It takes the point stream of a frame from the point
aggregation DMA, groups the points into voxels of a configurable grid, and
encodes every voxel of a sector into sixteen INT8 features that the
sparse-convolution backbone reads by voxel ID.

The block is one flat hard macro in ASAP7. Its level and top module are both
named ``vfe``. It runs at 1.4 GHz (714 ps) at the SS corner (0.63 V, 100 C)
with 5% on-chip variation, and hold is closed at the FF corner as well. The
floorplan, clock tree and power grid are described in the floorplan document
(*Brooklime-VFE floorplan and clocking*). What is seen at the ports and the
rules for requests that meet on one resource are given in *Brooklime-VFE
interface*.

Sizing parameter
----------------

The top module has one parameter, ``LANES`` (L), from 1 to 3. It sets the
number of quantizer and hash lanes (L), the sort window (8L points), the
accumulator file's update ports (2L) and the encoder's multiply-accumulators
(20L). The throughput requirement is stated at L = 2, which is the delivered
value. One lane takes at most one point a cycle, so L = 1 cannot reach the
required rate. At L = 2 the block has about 126,000 synthesized cells
(19,900 um2 of cell area) beside its 16 SRAMs, which replaces the earlier
planned size of 88,000 cells.

RTL freeze
----------

The RTL was frozen as it stood in commit ce30a34 at ``LANES`` = 2. Its
synthesis at the SS corner gives 124,689 cells (33,918 flops) and
19,766.6 um2 of cell area, and with the 14,140.6 um2 of the SRAMs that fixes
the outline:

=================== =========================
Figure              Value
=================== =========================
Core                495.288 x 110.430 um
Die                 499.608 x 114.750 um
Aspect ratio        4.49
Start utilization   62.0%
=================== =========================

A later change to the RTL needs a reason from a report, a review finding or
a failing test, and keeps this outline.

Release 1.1 lifts the freeze for the register gating of *Register gating*
alone. The reason is sign-off's power report of release 1.0.1 (TT corner,
``func``, the workload run), which gives 54.13 mW against the 48.7 mW that
release 1.1 must reach, with 2,048 registers that hold their value in almost
every cycle drawing 3.27 mW on the free-running clock. The RTL is frozen
again at commit 96a4110, the merge of the register gating. Its cell area is 0.5%
above release 1.0.1's, so the outline stays as it is. The table compares ``make synth`` at the SS corner on commit
1f6ebb9 (release 1.0.1's RTL) and on commit 19c969b.

=========================== ============= =============
Figure                      Release 1.0.1 Gated
=========================== ============= =============
Cells                       124,673       125,223
Flops                       33,918        33,918
Clock gates                 255           347
SLVT cells                  12,781        15,848
Cell area                   19,766.6 um2  19,864.2 um2
Estimated setup slack       +1.7 ps       -42.7 ps
Estimated port slack        +103.2 ps     +113.9 ps
=========================== ============= =============

Release 1.2 lifts the freeze for the configuration core's sector count
alone (*Configuration updates*). The RTL is frozen again at commit
ae52fa6. Its synthesis at the SS corner gives 125,553 cells, 33,924 flops
(the six new bits of the counts) and 19,891.0 um2 of cell area, so the
outline stays as it is.

The 92 new gates add 123 cells that serve their enables alone, and the rest
of their enables reuse existing signals. Synthesis chose a different build
for the gated RTL (its effort 2, where it chose effort 3 for release 1.0.1),
and the estimate's latest paths run inside ``segment_reduce`` and from the
quantizer copy into the lanes, which the gating does not touch. Earlier
states of the gating, which differed from this one in the accumulator file
alone, were estimated at -6.6 ps and -3.7 ps. The estimate therefore moves by
tens of picoseconds with changes away from its latest path, and the layout
of the gated RTL decides its timing.

Function
--------

Points
~~~~~~

Each 64-bit point holds the fields below. A beat of the point stream carries
four points, point i in bits 64i+63 to 64i.

========= ====== ====================================
Bits      Field  Meaning
========= ====== ====================================
15:0      x      signed, cm
31:16     y      signed, cm
47:32     z      signed, cm
55:48     int    intensity, unsigned
63:56     lag    sweep lag, unsigned
========= ====== ====================================

Quantization
~~~~~~~~~~~~

The grid is set by an origin (``origin_x``, ``origin_y``, ``origin_z``,
signed 16-bit, cm) and three reciprocal voxel sizes (``recip_x``,
``recip_y``, ``recip_z``, unsigned Q0.16, voxels per cm). For each axis a:

* ``d_a = a - origin_a`` is formed as a 17-bit signed value.
* If ``d_a`` is negative, the point is outside the grid.
* ``p_a = d_a * recip_a`` is a 33-bit unsigned product in Q17.16.
* The voxel index is ``i_a = p_a[32:16]`` and the in-voxel offset is
  ``o_a = p_a[15:8]``.

A point is outside the grid when any ``d_a`` is negative, or ``i_x`` or
``i_y`` is 1024 or more, or ``i_z`` is 32 or more. Such a point is dropped
and counted in ``stat_drop_outside``.

The 25-bit voxel key packs the indices as ``key = {i_x[9:0], i_y[9:0],
i_z[4:0]}``, so ``i_x`` is in key bits 24:15, ``i_y`` in 14:5 and ``i_z``
in 4:0.

Coordinate record
~~~~~~~~~~~~~~~~~

Each voxel has a 32-bit coordinate record, written when its ID is assigned.

====== ======= ======================================
Bits   Field   Meaning
====== ======= ======================================
9:0    i_x     voxel index along x
19:10  i_y     voxel index along y
24:20  i_z     voxel index along z
30:25  --      0
31     valid   1 for every assigned voxel
====== ======= ======================================

A request for an ID at or above the sector's voxel count returns a record of
zeros, which the valid bit tells apart from voxel (0, 0, 0).

Hash table
~~~~~~~~~~

The slot of a key is a 10-bit H3 hash, ``slot = XOR of H[b] over every key
bit b that is 1``, with the constants below (hexadecimal, ``H[0]`` for key
bit 0). The columns for the five low bits of ``i_x`` and of ``i_y`` are
linearly independent, so the keys of an aligned 32 x 32 patch of ground at
one height land on 1024 distinct home slots. Neighbouring voxels do not take
neighbouring slots, so rows of ground voxels form no long runs of occupied
slots for linear probing to cross.

======== ===== ===== ===== ===== =====
Key bits +0    +1    +2    +3    +4
======== ===== ===== ===== ===== =====
0 to 4   0x32d 0x24c 0x34a 0x053 0x1f1
5 to 9   0x30d 0x10c 0x026 0x001 0x096
10 to 14 0x2a7 0x259 0x1e2 0x3dd 0x30a
15 to 19 0x2f1 0x17f 0x148 0x315 0x017
20 to 24 0x118 0x1f5 0x336 0x0cb 0x2ec
======== ===== ===== ===== ===== =====

The table has 1024 slots in four banks. The bank is ``slot[1:0]`` and the
row is ``slot[9:2]``, so successive probes of one lookup go to successive
banks. Each row holds ``{key[24:0], id[8:0]}`` (34 bits). The slot's valid
bit is a flip-flop.

A lookup probes ``slot, slot+1, ...`` (modulo 1024). A probe that finds the
key returns its ID. A probe that finds an empty slot inserts the key there
with the next free ID. A probe that finds another key moves to the next slot.
A point that finds neither its key nor an empty slot in eight probes is
dropped and counted in ``stat_drop_probe``, also when 511 voxels exist. A
point that finds an empty slot when 511 voxels already exist is dropped and
counted in ``stat_drop_full``. IDs run from 0 to 510 in order of insertion.
ID 511 marks a dropped point inside the pipeline.

An empty slot goes to the lookup that reaches it first, which need not be
the earlier point of the stream. Which voxel gets which ID is therefore not
specified. Where new keys meet at a slot that one of them reaches with its
eighth probe, which point is dropped at the probe limit is not specified
either. Apart from that, the set of voxels of a sector, each voxel's
coordinate record and its features are specified.

Voxel record
~~~~~~~~~~~~

Points of a voxel are accumulated into a 96-bit record. Minima are kept
inverted, so that every field accumulates as a sum or a maximum and a record
of zeros is the correct starting value.

====== ============ ====================================================
Bits   Field        Accumulation
====== ============ ====================================================
7:0    count        sum, saturating at 255
23:8   sum_ox       sum of ``o_x``, saturating at 65535
39:24  sum_oy       sum of ``o_y``, saturating at 65535
55:40  sum_oz       sum of ``o_z``, saturating at 65535
71:56  sum_int      sum of intensity, saturating at 65535
79:72  max_oz       maximum of ``o_z``
87:80  inv_min_oz   maximum of ``~o_z`` (8-bit complement)
95:88  inv_min_lag  maximum of ``~lag``
====== ============ ====================================================

A single point gives a record with count 1, its offsets and intensity as the
sums, ``max_oz = o_z``, ``inv_min_oz = ~o_z`` and ``inv_min_lag = ~lag``.
Two records merge field by field as the table says. Because every field is a
saturating sum of non-negative values or a maximum, the result does not depend
on the order in which points or partial records are merged. The record is
stored in the record SRAMs as the low 96 bits of a 128-bit word whose upper
32 bits are 0.

Features
~~~~~~~~

The encoder forms ten unsigned 8-bit values from a voxel's record, using a
reciprocal-of-count table ``R[c]`` of 17-bit unsigned entries in Q1.16:
``R[0] = 0`` and ``R[c] = floor(65536 / c + 1/2)`` for c from 1 to 255.
The mean of a sum s is ``mean(s) = min(255, (s * R[count] + 32768) >> 16)``.

===== =========================================
Index Value u
===== =========================================
0     mean(sum_ox)
1     mean(sum_oy)
2     mean(sum_oz)
3     mean(sum_int)
4     max_oz
5     ``min_oz = ~inv_min_oz``
6     ``min_lag = ~inv_min_lag``
7     count
8     ``max_oz - min_oz``
9     ``max(0, max_oz - u2)``
===== =========================================

Each value is centred into an INT8 feature ``f_i = u_i - 128`` (bit 7
inverted).

The layer computes, for each output j from 0 to 15:

* ``acc_j = bias_j + sum over i of w_ji * f_i`` in 32-bit two's complement,
  with ``w_ji`` signed 8-bit and ``bias_j`` signed 16-bit.
* ``y_j = acc_j * scale_j`` as a signed 48-bit product, with ``scale_j``
  unsigned 16-bit.
* ``q_j = y_j / 2^shift_j`` rounded half to even, with ``shift_j`` from 0 to
  31.
* ``q_j`` is saturated to the INT8 range and passed through a ReLU, so the
  output is 0 to 127.

Output j is byte j of the 128-bit feature word (bits 8j+7 to 8j).

Configuration
~~~~~~~~~~~~~

The configuration is a ring of 1968 bits R[1967:0] on ``ring_clk``. Fields
are packed from R[0] upwards in this order:

============ ===== ====== ==========================================
Field        Count Bits   Position of element n
============ ===== ====== ==========================================
origin_x/y/z 3     16     0, 16, 32
recip_x/y/z  3     16     48, 64, 80
w[j][i]      160   8      96 + 8 (10 j + i)
bias[j]      16    16     1376 + 16 j
scale[j]     16    16     1632 + 16 j
shift[j]     16    5      1888 + 5 j
============ ===== ====== ==========================================

Every field resets to 0. With the reset values every point that is not
outside the grid falls into voxel (0, 0, 0), and every feature is 0.

The core works from copies of its own: the quantizer copy (origins and
reciprocals, 96 bits) and the encoder copy (weights, biases, scales and
shifts, 1872 bits), with holding registers for the encoder fields between
the ring and the encoder copy. You can therefore shift the next
configuration into the ring while the block runs on the previous one.

Throughput
----------

Each lane takes one point a cycle while first probes land in distinct banks
and the accumulator file keeps up. An extra probe or a bank conflict costs
its lane at most three cycles. What the point itself may wait is given in
*Hash lookup*.

The accumulator file allocates at most one entry a cycle. A visit to a
voxel that is not among its 16 entries writes back the entry that it
replaces, if that entry is dirty, and fills the voxel's earlier record, if it
has one. Write-backs and fills share the single-port record SRAMs, one access
a cycle each. A stream in which every point visits a voxel that is not in
the file therefore runs at one point a cycle at most, at any L, once the
queues in front of the file have filled, and slower where write-backs and
fills queue for the SRAMs. A short sector can be taken faster, because the
queues absorb its first points.

The encoder needs ceil(8/L) cycles per voxel, because it computes 2L of the
16 outputs a cycle. That is 8, 4 and 3 cycles at L = 1, 2 and 3.

The sustained workload (section *Sustained workload*) must give at least 1.4
points a cycle at L = 2.

One requirement is not met:

===================== ===================== ============================
Requirement           Required              Design
===================== ===================== ============================
Encoder rate at L = 3 8/L = 2.67 cycles a   3 cycles a voxel, 12.5% more
                      voxel                 time a voxel (11% less rate)
===================== ===================== ============================

Microarchitecture
-----------------

Every unit boundary is registered in both directions, so no combinational
valid or ready path spans two units. Registers are plain flip-flops with a
synchronous reset, except the SRAMs' own registers.

Data flow
~~~~~~~~~

1. ``point_in`` takes beats into a two-beat skid buffer and a point FIFO, and
   hands groups of L points to the lanes.
2. ``quant_lane`` (L copies) quantizes a point in three stages.
3. ``hash_insert`` resolves each point's key to a voxel ID. It owns the four
   hash banks, the valid bits, the recent-key table, the voxel ID counter and
   the coordinate writes.
4. ``sort_window`` fills windows of 8L points and sorts them by voxel ID.
5. ``segment_reduce`` turns each run of equal IDs into one update record and
   issues up to 2L updates a cycle.
6. ``acc_file`` accumulates updates into 16 entries backed by the four record
   SRAMs, which it owns.
7. ``sector_ctrl`` tracks sectors and buffer sets, and starts the encoder.
8. ``encoder`` turns every voxel record of a closed sector into features.
9. ``bb_port`` owns the feature and coordinate SRAMs and answers the
   backbone.
10. ``cfg_ring`` (ring clock) and ``cfg_core`` hold the configuration.
11. ``status`` holds the counters and drives the ``stat_`` ports.

Sectors and buffer sets
~~~~~~~~~~~~~~~~~~~~~~~

Sectors are numbered from 0 after a core reset. Sector k uses buffer set
``k mod 2``: the two record SRAMs, two feature SRAMs and two coordinate
SRAMs of that set. Within a set, the even SRAM holds IDs with bit 0 clear and
the odd SRAM those with bit 0 set, each at address ``id[8:1]``.

A set is free after reset. Sector k takes its set when its first point
enters the hash unit, which needs the set to be free. The set stays busy
while the sector is filled, flushed, encoded and offered, and becomes free
when the backbone releases the sector. So sector k+2 waits at the entry of
the hash unit until sector k has been released, and the point stream stalls
behind it.

A sector ends with the beat that carries TLAST. Its points never share a lane
group, a window or a cycle of updates with the next sector's.

Lanes and sector boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``point_in`` hands out groups of L points. The group that holds a sector's
last point is marked last, and its lanes after that point are empty. The
first group of a sector waits until the quantizer holds no point of the
previous sector. ``cfg_core`` applies a pending quantizer copy in the cycle
in which that group enters the quantizer, so every point of a sector uses one
grid.

Each hash lane has a small input FIFO, so lanes stall independently. The
hash unit takes the first point of a sector only when every lane has finished
the previous sector and its set is free. In that cycle it clears the valid
bits, the recent-key table and the ID counter. When the last point of a
sector has left every lane, it sends an end-of-sector marker with the
sector's voxel count down the point path.

Hash lookup
~~~~~~~~~~~

A lookup never blocks its lane. Each lane has a compare stage, which takes
one point a cycle, and a read pipeline behind it. A point that comes back
from the read pipeline for its next probe goes ahead of a new point from the
lane's input FIFO.

In the compare stage the key is compared with every entry of the recent-key
table and with the keys that lower lanes insert in the same cycle, and the
probe slot with the slots of the table's entries and of those inserts.

* A key match gives the ID, and the point leaves the lane.
* A slot match with another key counts as an occupied slot. The point moves
  to the next slot and comes back to the compare stage, with no SRAM read.
* With no match, a clear valid bit means an insert. The lane takes the next
  ID, sets the valid bit, adds ``{key, slot, id}`` to the table, and queues
  the bank write and the coordinate write. At most one insert per bank and
  at most two inserts are decided in a cycle, lower lanes first.
* With no match and a set valid bit, the point reads the bank and enters the
  read pipeline, and the compare stage takes the next point in the next
  cycle. A bank gives one read a cycle, lower lanes first, and a point that
  loses its bank tries again in the next cycle.

In the read pipeline the row is registered at the macro's output and
compared with the key. A hit gives the ID and the point leaves the lane. A
miss moves the point to the next slot and back to the compare stage. Either
way the row is added to the table with the key that it holds, if fewer than
two entries are added in that cycle. A point whose key and slot are already
being read, in any lane, waits for that read in one of its lane's two
parking places instead of reading again, and takes the ID from the row as
the row is compared or enters the table. A parked point that has not seen
the row after 31 cycles looks its key up again. Otherwise only a point that
finds both places taken reads again. A read of the row that its bank
fetched last reuses the row at the macro's output, without a macro access.
Each probe after the first counts towards the limit of eight.

Points leave a lane out of order, from the compare stage or from the read
pipeline, through a small output buffer that takes two points a cycle and
gives one. The sort window accepts any order within a sector.

The recent-key table has 16 entries, replaced in order of insertion, and at
most two entries are added in a cycle, so an entry lives at least eight
cycles. Every entry holds a slot whose bank row already holds its key or
will be written within two cycles, so the table covers every insert still
in flight. Bank writes take priority over reads.

From the lane's input register to the voxel ID, a lookup that reads one bank
takes at most 8 cycles when no lane competes for the bank. A point that needs
more probes, loses its bank or parks takes longer. Each further probe that
reads a bank adds a pass through the read pipeline, each lost bank adds a
cycle, and parking adds up to 31 cycles before the point looks its key up
again. The specification sets no bound on the wait of one point.

These rules set the number of macro reads of a sector. A point reads a bank
only at a taken slot that is not in the table, so a sector of at most 16
keys reads no bank. Where the stream pauses long enough for every lookup to
end, the reference model counts the reads, taking a point whose key an
earlier point since the last pause has read as a waiting point. The count is
exact when no waiting point reads a bank itself.

Sort and segment
~~~~~~~~~~~~~~~~

``sort_window`` collects up to L points a cycle into a window of 8L entries.
A window closes when it is full or when the end-of-sector marker arrives, and
unused entries are empty. Dropped points (ID 511) are counted at the hash
unit and never enter a window. The window is sorted by ID in a pipelined
sorting network, with empty entries last.

``segment_reduce`` turns each run of equal IDs into one update, a 96-bit
record as in *Voxel record* with the run's ID and set, and issues up to 2L
updates a cycle, all from one window. The end-of-sector marker follows the
last update of its sector.

Accumulator file
~~~~~~~~~~~~~~~~

The file has 16 entries of 96 bits in flip-flops, each tagged with
``{set, id}`` and valid and dirty bits. A tag stage matches each incoming
update with the tags and registers a one-hot entry select for the next cycle.

A miss allocates an entry at once. The entry starts at zero, the update is
applied to it in the next cycle like a hit, and the voxel's earlier record
(if any) is merged into the entry later through the fill port. Because the
merge is order-free, a miss never blocks updates to other entries, and a
later update of the same voxel hits the new entry.

* The victim is an entry with no fill outstanding, preferably of the other
  ID parity and clean. A dirty victim passes through the evict port into the
  write-back buffer (four records), which writes it to the record SRAM of its
  set and parity at ``id[8:1]``.
* The fill source is, in order: the newest matching record in the write-back
  buffer, including one whose write is being issued; the record SRAM, if the
  voxel's written-back flag is set; else nothing, and no fill is needed.
* The written-back flag of ``{set, id}`` is set when the write is issued.
  A set's flags are cleared when a sector takes that set.
* A fill merge and an update never load one entry in the same cycle. The
  merge waits a cycle instead.
* The accumulate takes one cycle: read select, 16-bit saturating add or
  8-bit maximum, write select. An update of the entry that the previous cycle
  loaded reads the entry's flip-flops, so no forward multiplexer is needed.

When the end-of-sector marker of set s arrives, every entry of set s is
evicted (dirty ones into the write-back buffer) as the evict port allows.
The file reports set s flushed when no entry, fill or buffered record of set
s remains. Updates of the next sector go on meanwhile.

Encoder
~~~~~~~

``sector_ctrl`` starts the encoder on a sector when the file has flushed the
sector's set. ``cfg_core`` loads the encoder's fields when the encoder starts
a sector (see *Configuration updates*). For each ID from 0 to n-1 the encoder
reads the record, forms the ten features, runs the layer on 20L
multiply-accumulators (2L outputs at a time, ten products each, products and
sums in separate stages), scales, rounds, saturates and writes the 16 results
as one word into the feature SRAM of the set. It starts a voxel every
ceil(8/L) cycles and reports the sector done when the last word is written.
At L = 3 that is 3 cycles a voxel, which misses the required 8/L (see
*Throughput*).

Backbone port
~~~~~~~~~~~~~

After the encoder has finished sector k and sector k-1 has been released, the
port offers sector k. It answers each request with the feature word and the
coordinate record of the ID, in request order, a fixed 5 cycles after the
request is accepted while ``bb_rsp_ready`` stays high. An 8-entry response
FIFO holds every response when ``bb_rsp_ready`` falls, and ``bb_req_ready``
is driven from its free count.

Configuration updates
~~~~~~~~~~~~~~~~~~~~~

An update is a four-phase handshake of level signals. The ring raises its
request, the core raises its acknowledge, the ring drops the request and the
core drops the acknowledge. Each crosses through a two-flip-flop
synchronizer and resets to 0. The ring takes ``ring_update`` when
``ring_busy`` is low and it is out of reset, and raises the request and
``ring_busy`` at that edge. It then ignores ``ring_shift`` and
``ring_update`` until it has seen the acknowledge fall, and only then drops
``ring_busy``. Its fields are therefore stable whenever the core may copy
them.

The core serves a request when the first group of a sector enters the
quantizer, provided that it sees the request high, its acknowledge is low and
no encoder load is pending. In that cycle it copies the quantizer fields into
the quantizer's copy, notes the sector's number and raises the acknowledge.
The encoder fields enter the holding registers once per request, as soon as
the core sees the request and no earlier update still waits for its encoder
load, so they are in place by the serve. When the encoder starts that
sector, the encoder's copy is loaded from the holding registers. The core
serves no further request until that load has happened, so a second update
waits in the ring with ``ring_busy`` high. Each sector thus uses one
configuration throughout.

The core keeps the sector's number modulo 32, by counting the groups that
start a sector and the encoder starts. This relies on every sector that
enters the quantizer being started on the encoder exactly once and in order,
a sector without voxels included. At most 20 sectors lie between the two
points. One of them may still be leaving the input buffer. Each of the
others either has its end marker in lane 0's input queue (16 entries) or in
the quantizer, which carries at most one because the input buffer keeps four
cycles between sectors, or holds one of the two buffer sets. A sector without
points inside the grid takes a single queue entry, so a held buffer set lets
many such sectors queue. An assertion in the core checks the bound in every
simulation of the RTL.
Everywhere else a sector is known by its buffer set, which it holds from its
start in the hash unit until its release.

A reset of one domain during an update has these outcomes.

* A ring reset before the core has served the request drops the request one
  ring cycle before the fields clear. The core stops seeing the request
  within three core cycles, long before the fields clear, and the update is
  not applied. A serve that still falls within those three cycles applies
  the whole update.
* A ring reset after the serve changes nothing in the core. The encoder copy
  is loaded from the holding registers as usual.
* A core reset returns the quantizer, holding and encoder copies and the
  acknowledge to 0. A request that the ring still holds is served again at
  the first sector after the reset. If the ring had already seen the
  acknowledge, the update is complete on its side and the copies stay at 0.
  Because the ring keeps its contents, you restore the configuration after a
  core reset by pulsing ``ring_update`` once more.

Register gating
~~~~~~~~~~~~~~~

Large register groups that hold their value in most cycles are clocked
through a ``clock_gate`` whose enable is high only in a cycle that loads
them. Every gate takes ``scan_en`` as its test enable, so scan shift sees
every register. The gate sits above its registers in the clock tree and
needs its enable earlier than a register needs its data, so each enable is a
short decode of registers of its own unit. The gates added for release 1.1
are these:

======================== ============ ====== ====================== ==================================================
Registers                Unit         Bits   Gates                  Enable of one gate
======================== ============ ====== ====================== ==================================================
valid bits               hash_insert  1024   32, of 32 slots        an insert into one of its slots (``set_slot[9:5]``),
                                                                    the clear copy of its eighth, or ``rst``
written-back flags       acc_file     1024   32, of 32 flags        a write-back issued into one of its flags
                                                                    (``{set, id[8:5]}``), or the clear of its set,
                                                                    which includes ``rst``
entry tags               acc_file     160    16, one per entry      a miss that has the entry as its victim
                                                                    (``miss_valid``), which loads only if allocated
fill targets             acc_file     64     4, one per fill slot   the slot's reservation
fill request queue       acc_file     64     4, of 4 slots          a miss while the queue's tail lies in the group,
                                                                    which loads only if allocated
write-back buffer tags   acc_file     40     4, one per slot        an eviction into the slot
======================== ============ ====== ====================== ==================================================

The expected saving comes from sign-off's power table and workload activity
of release 1.0.1 (run signoff-3, TT corner, ``func``). It charges a gated
register 1.6 uW while its gate is open and 0.01 uW while it is closed, and
each gate 3 uW with its share of the clock tree. It is an estimate, and
the power check on a layout of the gated RTL gives the measured figure.

======================== ============= ================================ ===========
Registers                Release 1.0.1 Gate open in the workload         Saving
======================== ============= ================================ ===========
valid bits               1.654 mW      0.15% of cycles per group        1.55 mW
written-back flags       1.619 mW      1.4% of cycles per group         1.50 mW
entry tags               0.266 mW      0.7% of cycles per entry         0.22 mW
fill targets             0.108 mW      at most 11.5% of cycles per slot 0.08 mW
fill request queue       0.102 mW      2.9% of cycles per quarter       0.09 mW
write-back buffer tags   0.065 mW      2.9% of cycles per slot          0.05 mW
All                      3.814 mW                                       3.49 mW
======================== ============= ================================ ===========

Entry tags (``tag_set``, ``tag_id``), fill targets, the request queue
(``request_entry``) and the buffer tags (``buffer_set``, ``buffer_id``) take
no reset, because ``entry_valid``, ``fill_busy``, the queue pointers and
``buffer_valid`` say which of them hold data. Their gates open for a load, or
for a miss that may load, and never for the reset. A valid bit's group is decoded from the upper slot bits alone, so a
group of 32 bits is clocked for an insert into any of its slots and keeps the
other bits by their own feedback.

These registers stay on the free-running clock:

* The reset synchronizers and the 10 + L copies of the core reset. A gate
  opened by the early reset would close one edge before the copies release,
  and one opened by the copies could never assert them again.
* The handshake synchronizers of ``cfg_core`` and ``cfg_ring``, whose inputs
  change with the other clock, so no enable of their own clock could open
  their gate in time.
* Registers that the synchronizer's output resets (``s_axis_tready``,
  ``bb_sector_valid``, ``bb_req_ready`` and ``bb_rsp_valid``), which must
  fall at the fourth edge even while the block is idle.
* State machines, counters and the valid bits of queues and entries.
* The accumulate's one-hot selects (``read_select_*``, ``write_select_*``,
  ``update_write``), which launch the one-cycle accumulate path. Their enable
  would be the tag match itself.

The status counters and the sector controller have no gates, because their
unit testbenches compile their own files alone. The input port register keeps
``s_axis_tready`` as its enable (high in 71% of the workload's cycles). An
enable that also needs ``s_axis_tvalid`` would open late in the point_in unit
testbench, which changes its inputs at the clock edge.

Clocks and resets
-----------------

============ ============ ============ ============ ================================
Clock        Port         func period  shift period Registers
============ ============ ============ ============ ================================
``clk``      ``clk``      714 ps       5 ns         everything but the ring
``ring_clk`` ``ring_clk`` 10 ns        5 ns         the configuration ring
============ ============ ============ ============ ================================

The two clocks are asynchronous in both modes. In the ``func`` mode
``scan_en`` is 0, and either clock may run slower than rated, at any phase,
while a ``ring_clk`` cycle lasts at least four ``clk`` cycles. The reset
outcomes of *Configuration updates* and the minimum lengths below rely on
that ratio. In the ``shift`` mode ``scan_en`` is 1, every clock gate is
held open by its test enable, and both clocks run at 200 MHz.

Each domain has one active-low reset port: ``rst_n`` for the core and
``ring_rst_n`` for the ring. The inverted pin is sampled by a two-flip-flop
synchronizer in its own domain, and the synchronized reset is registered once
more before it resets the domain's registers synchronously. The core has one
copy of that last register for each unit, so no reset net spans two units.
The internal reset is therefore asserted at the third rising edge after the
pin falls, and released at the third rising edge after it rises. Registers
take their reset values at every edge at which they see it, from the fourth
edge after the fall to the third after the rise. In the ring, the request
and ``ring_busy`` reset from the synchronizer's output instead, one edge
earlier, so the request falls one ring cycle before the fields clear. The
edge-by-edge behaviour at the ports is given in *Brooklime-VFE interface*,
Resets.

================ ======================= ======================= ====================
Reset            Minimum length          Internal assertion      Clears
================ ======================= ======================= ====================
``rst_n``        8 ``clk`` cycles and    3rd ``clk`` edge        every core register,
                 3 ``ring_clk`` cycles   after the pin falls     the core's copy of the
                                                                 configuration, the
                                                                 acknowledge
``ring_rst_n``   4 ``ring_clk`` cycles   3rd ``ring_clk`` edge   the ring, its request
                 and 8 ``clk`` cycles    after the pin falls     (one ring cycle ahead
                                                                 of the fields)
================ ======================= ======================= ====================

A core reset alone drops every sector in flight and returns the core's copy
of the configuration to its reset values. The ring keeps its contents, and a
request still pending in the ring is served after the core reset ends. A ring
reset alone clears the ring, and never changes the core's copy. An update
that it interrupts before the core has copied it is not applied. No port
takes a transfer while the logic behind it is held in reset:
``s_axis_tready`` and ``bb_req_ready`` are low after the fourth ``clk`` edge
after the pin falls, until the core runs again, and the ring ignores
``ring_shift`` and ``ring_update`` from the third ``ring_clk`` edge after its
pin falls until its reset is released. A transfer taken up to the fourth
edge is discarded by the reset.

The minimum lengths cover the synchronizer, the pipelines, which reset in one
cycle, and the handshake. A core reset of 3 ring cycles lasts until the ring
has seen the acknowledge fall. A ring reset of 4 ring cycles lasts until the
core has seen the request fall (3 ring cycles and 3 core cycles after the pin
falls) and the ring has seen the acknowledge low again, so the first update
after the reset never meets an old acknowledge.

A clock gate takes the reset that its own registers see ORed into its
enable, so every gated register with a reset sees a clock edge during reset.
Gated registers without a reset hold tags and targets that a valid bit on the
free-running clock qualifies. The reset synchronizers and the copies of the
core reset, the handshake synchronizers, the registers that the
synchronizer's output resets and the state machines are never gated (see
*Register gating*). Each SRAM wrapper gates the macro's clock with its chip
enable.

Sustained workload
------------------

The sustained workload is a synthetic ten-sweep scene:

* A sector is an azimuth wedge. Its points are ground returns (one height
  band) and returns from vertical surfaces (walls and poles).
* Points arrive sweep after sweep within each sector, and in azimuth order
  within a sweep, so that consecutive points mostly share a voxel.
* Each sector has about 200 to 500 voxels, with about four points per voxel
  per sweep and ten sweeps, so a voxel is visited once per sweep.
* At least four sectors are run back to back.

The rate depends on how the scene's voxel keys spread over the hash table,
which these statistics leave open, so the 1.4 points a cycle is required on
one scene. That scene is built by the testbench's workload generator
(``workload_sector`` in the top-level testbench) in run ``test=workload``:

================= ==========================================================
Item              Value
================= ==========================================================
Grid              20 x 20 x 25 cm voxels, origin at (-10000, -10000, -300)
                  cm, so the sensor stands in voxel column (500, 500)
Sectors           4, back to back, each a 22.5 degree wedge (sector k starts
                  at 0.2 rad + k x 22.5 degrees)
Voxels a sector   drawn from 200 to 500 (230, 455, 402 and 202 in run
                  ``test=workload``)
Ground            70% of the sector's voxels, the wedge's cells nearest the
                  sensor at ``i_z`` = 2, from 12 cells out
Walls and poles   a wall 3 to 6 voxels high, 3 cells beyond the ground and
                  across part of the wedge, then poles 6 to 10 voxels high
                  at random places within the ground's range, until the
                  sector has its voxels
Order             ten sweeps, oldest first, each visiting the sector's
                  voxels in azimuth order and then by height
Points a visit    3 to 5, uniform
Seed              1, the testbench's default
================= ==========================================================

Other seeds of the same generator give 1.684 to 1.772 points a cycle
(seeds 2 to 8 of run ``test=workload`` on the RTL of release 1.2), and
scenes with the same statistics whose ground voxels scatter over the wedge
give less. The reference model's workload generator builds another scene of
this kind (5 degree wedges, ground in rings of growing range behind a wall
and poles), reports its figures (points per voxel per sweep, voxels per
sector) and estimates the rate on it. Run ``test=workload`` measures the
rate from the first accepted beat to the last accepted beat and prints
``FIGURE points_per_cycle``.
