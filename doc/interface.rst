Brooklime-VFE interface
=======================

This document gives everything that is seen at the ports of ``vfe``. The
function behind the ports (quantization, hashing, records, features and the
configuration fields) is given in *Brooklime-VFE specification*.

Ports
-----

Every output is driven from a flip-flop, except ``scan_out``, which is tied
low until the scan chains are stitched. Every input except the clocks,
resets, the ring's inputs and ``bb_rsp_ready`` goes to a flip-flop, or to the
first register of a synchronizer, with no logic on the way. ``bb_rsp_ready``
also steers the response register, so that a response can be taken in every
cycle. ``ring_sin``, ``ring_shift`` and ``ring_update`` pass through the
ring's control logic to its registers and clock gates, which their 4 ns
budget allows.

==================================== === ===== ============ ===================================
Port                                 Dir Bits  Clock        Meaning
==================================== === ===== ============ ===================================
``clk``                              in  1     --           core clock, 1.4 GHz
``rst_n``                            in  1     async        core reset, active low
``ring_clk``                         in  1     --           ring clock, 100 MHz
``ring_rst_n``                       in  1     async        ring reset, active low
``s_axis_tdata``                     in  256   ``clk``      four points
``s_axis_tvalid``                    in  1     ``clk``
``s_axis_tlast``                     in  1     ``clk``      the beat ends a sector
``s_axis_tready``                    out 1     ``clk``
``bb_sector_valid``                  out 1     ``clk``      a sector is offered
``bb_sector_voxels``                 out 10    ``clk``      its voxel count, 0 to 511
``bb_sector_done``                   in  1     ``clk``      pulse, releases the offered sector
``bb_req_valid``                     in  1     ``clk``
``bb_req_ready``                     out 1     ``clk``
``bb_req_id``                        in  9     ``clk``      voxel ID
``bb_rsp_valid``                     out 1     ``clk``
``bb_rsp_ready``                     in  1     ``clk``
``bb_rsp_id``                        out 9     ``clk``      ID of the request answered
``bb_rsp_feature``                   out 128   ``clk``      sixteen INT8 features, output j in bits 8j+7:8j
``bb_rsp_coord``                     out 32    ``clk``      coordinate record
``stat_drop_outside``                out 16    ``clk``      points outside the grid
``stat_drop_probe``                  out 16    ``clk``      points dropped at the probe limit
``stat_drop_full``                   out 16    ``clk``      points dropped with 511 voxels
``stat_sectors``                     out 16    ``clk``      sectors released by the backbone
``stat_busy``                        out 1     ``clk``      a sector holds a buffer set
``ring_sin``                         in  1     ``ring_clk`` serial data in
``ring_shift``                       in  1     ``ring_clk`` shift one bit
``ring_update``                      in  1     ``ring_clk`` request an update
``ring_sout``                        out 1     ``ring_clk`` serial data out
``ring_busy``                        out 1     ``ring_clk`` an update is in progress
``scan_en``                          in  1     --           scan shift enable
``scan_in``                          in  16    see below    scan chain inputs
``scan_out``                         out 16    see below    scan chain outputs
==================================== === ===== ============ ===================================

The counters saturate at 65535 and clear only on a core reset. ``stat_busy``
is high while a sector holds a buffer set, from the cycle in which its first
point inside the grid enters the hash unit until the backbone releases it.
Points outside the grid never reach the hash unit, so a sector without a
point inside the grid takes its set when its last lane group reaches the
hash unit. Points that are still in the input buffer or the quantizer do not
show in it. Chains 0 to 14 hold ``clk`` registers and chain 15 the
``ring_clk`` registers.

Point stream
------------

A beat is taken at a rising edge of ``clk`` where ``s_axis_tvalid`` and
``s_axis_tready`` are high. ``s_axis_tready`` depends only on the block's
own state. It is low while the core's internal reset is asserted and while
the input buffer is full. Every beat holds four points. A beat with
``s_axis_tlast`` high ends the sector. A sector may be one beat long.

A sector that waits for a free buffer set stops at the entry of the hash
unit. The block goes on taking its beats until the queues in front of the
hash unit and then the input buffer have filled, and no point is lost.

Backbone port
-------------

The block offers the oldest encoded sector that has not been released by
raising ``bb_sector_valid`` with ``bb_sector_voxels``. Both hold until the
backbone releases the sector with a one-cycle ``bb_sector_done``. A
``bb_sector_done`` while ``bb_sector_valid`` is low is ignored. Sectors are
offered in the order in which they arrived.

After ``bb_sector_done`` is sampled, ``bb_sector_valid`` falls at the next
edge and stays low for at least one cycle, so the backbone must see it low
before it takes the next offer. ``bb_req_ready`` is low whenever no sector is
offered, and falls together with ``bb_sector_valid``. A request taken at the
edge after the one that samples ``bb_sector_done``, while ``bb_req_ready`` is
still high, is answered from the released sector. ``bb_req_ready`` is then
low until the next offer.

A request is taken at an edge where ``bb_req_valid`` and ``bb_req_ready``
are high. IDs may be requested in any order and more than once. Each request
gets exactly one response, in request order. The response carries the ID,
the voxel's feature word and its coordinate record. For an ID at or above
``bb_sector_voxels`` both are zero.

While ``bb_rsp_ready`` is high, a response appears exactly 5 cycles after
its request is taken (a request taken at edge t is presented with
``bb_rsp_valid`` high after edge t+5). A response that waits behind others
is presented after the later of edge t+5 and the edge at which the response
before it is taken. A response is taken at an edge where ``bb_rsp_valid`` and
``bb_rsp_ready`` are high.

The block keeps at most 9 responses owed (8 in the response FIFO and one in
the output register). ``bb_req_ready`` counts a request at every edge at
which it is high, whether or not one is taken there. After an edge it is
high if a sector is offered and the responses owed before that edge
(requests taken at earlier edges less responses taken at earlier edges),
plus one if ``bb_req_ready`` was high at that edge, number fewer than 9, so
no response is lost. It can be low for a cycle while 8 are owed, also with
``bb_rsp_ready`` high, and after a response is taken from 9 owed it rises
after the next edge.

Configuration ring
------------------

The ring is a 1968-bit shift register on ``ring_clk``, with the field map of
the specification. Its inputs are sampled at rising edges of ``ring_clk``.

At an edge where ``ring_shift`` is high and the ring is neither busy nor in
reset, ``ring_sin`` enters bit 1967, every bit moves down by one, and the old
bit 0 appears on ``ring_sout`` after that edge. ``ring_sout`` holds its value
at edges where no bit is shifted. So you shift a configuration word C in from
C[0] to C[1967], and the old contents come out in the same order.

At an edge where ``ring_update`` is high and the ring is neither busy nor in
reset, the update is accepted and ``ring_busy`` is high after that edge.
While it is high, ``ring_shift`` and ``ring_update`` are ignored and the
ring's contents do not change. If ``ring_shift`` and ``ring_update`` are high
at the same edge, the bit is shifted and the update covers the new contents.

An accepted update is applied to the first sector whose first lane group
enters the quantizer after the core's synchronizer shows the request. That
sector's points and features, and every later sector's, use the new fields.
At idle, every sector whose first beat is taken from the fourth ``clk`` edge
after the ring edge that accepted the update uses it. A sector whose beats
are already in the block may use it too. An update accepted while the block
is idle waits for the next sector, and ``ring_busy`` stays high until
then. After the core has taken the update, ``ring_busy`` falls within
six ring cycles, when the handshake has closed. An update that follows
closely is taken by the core only after the encoder has started the sector of
the previous one, and ``ring_busy`` stays high meanwhile. Shift the next
configuration in only while ``ring_busy`` is low.

Resets
------

Hold each reset for at least the minimum length of *Brooklime-VFE
specification*, Clocks and resets. Counting the rising edges of the reset's
own clock from the first one after the pin changes, the ports behave as
follows.

================== ============================================ ============================================
Edge               ``rst_n`` (``clk`` edges)                    ``ring_rst_n`` (``ring_clk`` edges)
================== ============================================ ============================================
1 and 2 after the  the ports go on working                      the ring goes on working
fall
3 after the fall   the internal reset rises                     ``ring_busy`` falls, and ``ring_shift``
                                                                and ``ring_update`` are ignored from here
4 after the fall   every output takes its reset value:          the fields and ``ring_sout`` are 0
                   ``s_axis_tready``, ``bb_req_ready``,
                   ``bb_sector_valid`` and ``bb_rsp_valid``
                   are low and the counters are 0. Transfers
                   taken at edges 1 to 4 are discarded
3 after the rise   the last edge at which the core is reset     the last edge at which ``ring_shift`` and
                                                                ``ring_update`` are ignored
4 after the rise   the core runs, and the ready outputs can     ``ring_shift`` and ``ring_update`` are
                   rise after this edge                         taken
================== ============================================ ============================================

A core reset alone leaves the ring's contents as they are, and an update
still pending in the ring is applied after the reset ends. If the ring had
already seen the core's acknowledge, the update is complete and the core's
copy stays at its reset values, so pulse ``ring_update`` again after a core
reset to restore the configuration. A ring reset alone never changes the
core's copy. An update that a ring reset interrupts before the core has
copied it is not applied. One that the core had copied is applied as usual.

Where requests meet
-------------------

==================================================== ===========================================
Case                                                  Outcome
==================================================== ===========================================
Two lanes with one new key in one cycle               one voxel and one ID; the lower lane inserts
New keys that reach one empty slot                    the lookup that reaches the slot first takes
                                                      it (the lower lane within a cycle), which
                                                      need not be the earlier point of the
                                                      stream, and the other probes on; which
                                                      voxel gets which ID, and which point is
                                                      dropped at the probe limit, is free
A voxel returns while its record waits to be written  the fill takes the newest buffered record,
back                                                  so no point is lost
An update meets its entry's fill                      both are merged; the order is free
A fill and a write-back in one record SRAM            served in either order; the fill returns
                                                      the newest record
Back-to-back sectors that reuse IDs                   kept apart by their buffer set; no record,
                                                      feature or coordinate is shared
A backbone read while ``bb_rsp_ready`` is low         held in the response FIFO, in order
A ring update during traffic                          applied at the next sector boundary
``ring_update`` with ``ring_shift``                   the shift first, then the update
``bb_sector_done`` with no offer                      ignored
Request for an ID at or above the voxel count         zeros
==================================================== ===========================================

Scan
----

In the ``shift`` mode ``scan_en`` is 1, both clocks run at 200 MHz, and every
register shifts from ``scan_in[c]`` to ``scan_out[c]`` along chain c. The
chains are stitched by location after placement. Until then the RTL ties
``scan_out`` low and leaves ``scan_in`` open. ``scan_en`` also drives the test
enable of every clock gate, which holds the gate open. Each chain holds
registers of one clock only. ``SDFH`` scan registers have only an inverted
output, so a chain may invert the shifted data. The number of registers on
each chain and its polarity are reported by the layout flow. In the ``func``
mode ``scan_en`` must be 0.
