Brooklime-VFE unit interfaces
=============================

This document gives the signals between the units of ``vfe``, so that each
unit can be built and tested on its own. Functions and formats are those of
*Brooklime-VFE specification*. ``L`` is ``LANES``. Every unit has ``clk``
and ``rst`` (the core's internal reset, active high and synchronous), and
units with clock gates also have ``scan_en``, which drives the gates' test
enable. The ring unit has ``ring_clk`` and ``ring_rst`` instead.

Conventions
-----------

* Every output of a unit is driven from a flip-flop. An input may pass
  through logic before it reaches a flip-flop of the receiving unit.
* A link with ``*_valid`` and ``*_ready`` transfers a word at a rising edge
  where both are high. The sink drives ready from a flip-flop, so it decides
  one cycle ahead and keeps room for one more word than it shows.
* A pulse is high for exactly one cycle per event.
* Buses of lanes or ports are packed with lane 0 in the low bits.
* The payload of a point is 40 bits:
  ``{lag[7:0], int[7:0], o_z[7:0], o_y[7:0], o_x[7:0]}``, with ``o_x`` in
  bits 7:0.
* A record is the 96-bit voxel record of the specification.

Wrappers
--------

``sync_2ff`` (parameter ``WIDTH``): ``clk``, ``d``, ``q``. Two flip-flops,
no reset.

``clock_gate``: ``clk``, ``enable``, ``test_enable``, ``gated_clk``. It holds
one ``ICGx1_ASAP7_75t_R``.

``sram_256x34``, ``sram_256x128``, ``sram_256x32``: ``clk``,
``scan_en``, ``ce``, ``we``, ``addr[7:0]``, ``wdata``, ``rdata``. Each holds
the macro (``fakeram7_256x34``, ``fakeram_256x128``, ``fakeram7_256x32``)
and a ``clock_gate`` whose enable is ``ce``. ``rdata`` is the macro's output,
valid in the cycle after the access, and holds until the next access. The
wrapper adds no register.

Top level
---------

``vfe`` holds the units below, connected as the tables of this document
give. It has no logic of its own apart from the two reset synchronizers.

============================= ================== ============ =========== ==========
Instance                      Module             Clock        ``scan_en`` Reset copy
============================= ================== ============ =========== ==========
``core_reset``                ``reset_sync``     ``clk``      no          --
``ring_reset``                ``reset_sync``     ``ring_clk`` no          --
``u_point_in``                ``point_in``       ``clk``      yes         0
``quantizer[i].u_quant_lane`` ``quant_lane``     ``clk``      yes         10 + i
``u_hash_insert``             ``hash_insert``    ``clk``      yes         1
``u_sort_window``             ``sort_window``    ``clk``      yes         2
``u_segment_reduce``          ``segment_reduce`` ``clk``      yes         3
``u_acc_file``                ``acc_file``       ``clk``      yes         4
``u_sector_ctrl``             ``sector_ctrl``    ``clk``      no          5
``u_encoder``                 ``encoder``        ``clk``      yes         6
``u_bb_port``                 ``bb_port``        ``clk``      yes         7
``u_cfg_ring``                ``cfg_ring``       ``ring_clk`` yes         ring
``u_cfg_core``                ``cfg_core``       ``clk``      yes         8
``u_status``                  ``status``         ``clk``      no          9
============================= ================== ============ =========== ==========

``reset_sync`` (parameter ``COPIES``) has ``clk``, ``rst_n``, ``rst_early``
and ``rst[COPIES-1:0]``. The inverted pin passes a ``sync_2ff``, whose output
is ``rst_early``, and one more register for each copy gives ``rst``. The core's
instance has 10 + L copies, one for each core unit, and synthesis must keep
them apart. The ring's instance has one copy, and ``cfg_ring`` also takes
``rst_early``.

The tables of the units leave these connections open.

* The lanes run in lockstep. Lane i takes ``group_points[64i+63:64i]`` and
  ``group_lane_valid[i]``, and every lane takes ``group_valid`` and
  ``group_last``. ``hash_insert`` takes ``in_group`` and ``in_last`` from
  lane 0, so the other lanes' ``out_group`` and ``out_last`` are unused.
* Lane i's ``out_outside`` drives ``drop_outside[i]`` of ``status``.
* ``cfg_core`` takes ``group_valid`` and ``group_first`` from ``point_in``
  and ``encode_start`` from ``sector_ctrl``.
* ``status`` takes ``sector_count`` and ``busy`` from ``sector_ctrl``.
* ``scan_en`` drives every unit marked in the table. ``scan_out`` is tied low
  and ``scan_in`` is left open until the layout flow stitches the chains.

point_in
--------

============================ === ==================================================
Signal                       Dir Meaning
============================ === ==================================================
``s_axis_tdata[255:0]``      in  port
``s_axis_tvalid``            in  port
``s_axis_tlast``             in  port
``s_axis_tready``            out port, low during reset
``group_valid``              out a group of lanes enters the quantizer (one cycle)
``group_lane_valid[L-1:0]``  out which lanes hold a point
``group_points[64L-1:0]``    out the points
``group_first``              out the group is the first of a sector
``group_last``               out the group holds the sector's last point
``group_stop``               in  from ``hash_insert``: send no group in this cycle
============================ === ==================================================

``point_in`` sends a group only in a cycle where ``group_stop`` is low. It
sends the first group of a sector no earlier than four cycles after the last
group of the previous sector, so the quantizer is empty of that sector.
``cfg_core`` samples ``group_valid & group_first``.

quant_lane
----------

============================ === ==================================================
Signal                       Dir Meaning
============================ === ==================================================
``in_group``                 in  a group passes (lane may be empty)
``in_valid``                 in  this lane holds a point
``in_last``                  in  the group is the sector's last
``in_point[63:0]``           in
``origin_x/y/z[15:0]``       in  from ``cfg_core``
``recip_x/y/z[15:0]``        in  from ``cfg_core``
``out_group``                out three cycles after ``in_group``
``out_valid``                out a point inside the grid
``out_outside``              out a point outside the grid (dropped, counted)
``out_last``                 out
``out_key[24:0]``            out
``out_payload[39:0]``        out
============================ === ==================================================

The lane is a pipeline of exactly three stages with no stall.

hash_insert
-----------

============================ === ==================================================
Signal                       Dir Meaning
============================ === ==================================================
``in_group``                 in  from lane 0's ``out_group``
``in_last``                  in  from lane 0's ``out_last``
``in_valid[L-1:0]``          in
``in_key[25L-1:0]``          in
``in_payload[40L-1:0]``      in
``group_stop``               out to ``point_in``: lane FIFOs near full or a
                                 sector waits for its set
``set_free[1:0]``            in  from ``sector_ctrl``
``sector_start``             out pulse, the first point of a sector entered
``sector_start_set``         out its set
``sector_end``               out pulse, the last point of the sector has left
``sector_end_set``           out
``sector_end_voxels[9:0]``   out voxel count of the sector
``point_valid[L-1:0]``       out to ``sort_window``
``point_id[9L-1:0]``         out
``point_payload[40L-1:0]``   out
``point_end``                out end-of-sector marker; no point is valid with it
``point_set``                out set of the points or the marker
``point_ready``              in  from ``sort_window``
``coord_write[1:0]``         out write the even (bit 0) or odd (bit 1) coordinate SRAM
``coord_set``                out
``coord_addr[15:0]``         out address of each half, even in 7:0
``coord_data[63:0]``         out record of each half, even in 31:0
``drop_probe[L-1:0]``        out pulses, a point dropped at the probe limit
``drop_full[L-1:0]``         out pulses, a point dropped with 511 voxels
============================ === ==================================================

``group_stop`` is raised early enough that every group already in the
quantizer finds room. ``sector_start`` and ``sector_end`` each come once per
sector, in order, and a sector's ``sector_end`` comes before the next
sector's ``sector_start``. The marker on ``point_end`` follows the sector's
last point.

The slot valid bits are a submodule of their own, ``hash_valid_bits``, which
its unit testbench drives directly:

============================ === ==================================================
Signal                       Dir Meaning
============================ === ==================================================
``scan_en``                  in  test enable of its 32 clock gates
``clear[7:0]``               in  clear copy c clears slots 128c to 128c+127
``set_valid[L-1:0]``         in  set lane i's slot
``set_slot[10L-1:0]``        in
``lookup_slot[10L-1:0]``     in
``lookup_bit[L-1:0]``        out the valid bit of lane i's lookup slot, at once
============================ === ==================================================

A slot is set at the edge that samples its insert, and cleared at the edge
that samples its clear copy, which wins over an insert in the same cycle. An
edge with ``rst`` high clears every slot. The hash unit raises all eight
copies in the cycle after a sector's first point enters, and drives
``set_valid`` and ``set_slot`` from registers, which keeps the gates'
enables short.

sort_window and segment_reduce
------------------------------

``sort_window`` takes the ``point_*`` link. It passes one sorted window to
``segment_reduce`` in one word:

============================== === ==================================================
Signal                         Dir Meaning
============================== === ==================================================
``window_valid``               out
``window_entry_valid[8L-1:0]`` out entries in ID order, empty ones last
``window_id[72L-1:0]``         out
``window_payload[320L-1:0]``   out
``window_end``                 out the marker; no entry is valid with it
``window_set``                 out
``window_ready``               in
============================== === ==================================================

``segment_reduce`` issues updates to ``acc_file``:

============================ === ==================================================
Signal                       Dir Meaning
============================ === ==================================================
``update_valid[2L-1:0]``     out
``update_id[18L-1:0]``       out distinct within a cycle
``update_record[192L-1:0]``  out records
``update_end``               out the marker; no update is valid with it
``update_set``               out
``update_ready``             in  from ``acc_file``
============================ === ==================================================

acc_file
--------

============================ === ==================================================
Signal                       Dir Meaning
============================ === ==================================================
``update_*``                 in  as above
``sector_start``             in  from ``hash_insert``: clear that set's flags
``sector_start_set``         in
``flushed``                  out pulse, every entry and record of the set is written
``flushed_set``              out
``read_valid``               in  from ``encoder``: read a record
``read_set``                 in
``read_id[8:0]``             in
``read_record[95:0]``        out valid exactly three cycles after ``read_valid``
============================ === ==================================================

The encoder reads only a set that has been flushed and not yet taken by a new
sector, so its reads never meet the file's own accesses.

A set's 512 written-back flags are clear after the edge that samples its
``sector_start``, and every flag is clear after an edge with ``rst`` high. A
flag is set only for a voxel that was written back since its set was last
taken. ``sector_start`` and ``sector_start_set`` reach the flags' clock gates
directly, so they must come from registers.

sector_ctrl
-----------

============================ === ==================================================
Signal                       Dir Meaning
============================ === ==================================================
``sector_start``, ``_set``   in  from ``hash_insert``
``sector_end``, ``_set``,    in  from ``hash_insert``
``sector_end_voxels``
``flushed``, ``flushed_set`` in  from ``acc_file``
``encode_done``              in  from ``encoder``
``released``                 in  from ``bb_port``
``set_free[1:0]``            out to ``hash_insert``
``encode_start``             out pulse to ``encoder`` and ``cfg_core``
``encode_set``               out
``encode_voxels[9:0]``       out
``offer_valid``              out level to ``bb_port``: a sector is offered
``offer_set``                out
``offer_voxels[9:0]``        out
``sector_count``             out pulse to ``status`` when a sector is released
``busy``                     out to ``status``: a sector is in flight
============================ === ==================================================

``offer_valid`` falls in the cycle after ``released`` and stays low for at
least one cycle before the next offer.

encoder
-------

============================ === ==================================================
Signal                       Dir Meaning
============================ === ==================================================
``encode_start``, ``_set``,  in  from ``sector_ctrl``
``encode_voxels``
``encode_done``              out pulse after the last feature word is written
``read_*``                   out to ``acc_file``
``read_record``              in
``feature_write``            out to ``bb_port``
``feature_set``              out
``feature_id[8:0]``          out
``feature_data[127:0]``      out
``weight[1279:0]``           in  from ``cfg_core``, ``w[j][i]`` at 8 (10 j + i)
``bias[255:0]``              in
``scale[255:0]``             in
``shift[79:0]``              in
============================ === ==================================================

A sector of no voxels gives ``encode_done`` a few cycles after
``encode_start``.

bb_port
-------

It has the ``bb_`` ports, the coordinate write port of ``hash_insert``, the
feature write port of the encoder, and ``offer_valid``, ``offer_set``,
``offer_voxels`` and ``released`` towards ``sector_ctrl``. It holds the four
feature SRAMs and the four coordinate SRAMs.

cfg_ring and cfg_core
---------------------

============================== === ================================================
Signal                         Dir Meaning
============================== === ================================================
``ring_rst``                   in  ``cfg_ring``: the ring's internal reset
``ring_rst_early``             in  ``cfg_ring``: the synchronizer's output, one
                                   ring cycle ahead of ``ring_rst``
``ring_sin``, ``ring_shift``,  in  ports (``cfg_ring``)
``ring_update``
``ring_sout``, ``ring_busy``   out ports (``cfg_ring``)
``ring_fields[1967:0]``        out ``cfg_ring`` to ``cfg_core``, stable while
                                   ``ring_busy`` is high
``ring_request``               out ``cfg_ring`` to ``cfg_core`` (ring clock)
``core_acknowledge``           out ``cfg_core`` to ``cfg_ring`` (core clock)
``group_valid``,               in  ``cfg_core``: from ``point_in``, sampled
``group_first``                    directly
``encode_start``               in  ``cfg_core``: from ``sector_ctrl``
``origin_*``, ``recip_*``      out ``cfg_core`` to the lanes
``weight``, ``bias``,          out ``cfg_core`` to the encoder
``scale``, ``shift``
============================== === ================================================

Each unit synchronizes the other clock's handshake signal itself, with a
``sync_2ff``.

``cfg_ring`` takes ``ring_shift`` and ``ring_update`` only while
``ring_busy``, ``ring_rst`` and ``ring_rst_early`` are all low. The request
and ``ring_busy`` reset from ``ring_rst_early``, and the fields and
``ring_sout`` from ``ring_rst``. The request falls when the synchronized
acknowledge is high, and ``ring_busy`` falls when the request is low and the
synchronized acknowledge is low.

``cfg_core`` serves a request at an edge where ``group_valid`` and
``group_first`` are high, the synchronized request is high, its acknowledge is
low and no encoder load is pending. At that edge it loads the quantizer copy
from ``ring_fields[95:0]``, raises ``core_acknowledge``, notes the sector's
number and marks the encoder load pending. The holding registers take
``ring_fields[1967:96]`` once per request, at the first edge where the
synchronized request is high, the acknowledge is low and no encoder load is
pending, which is never later than the serve. Their clock gate therefore
follows from the request synchronizer alone. The acknowledge falls at the
first edge at which the synchronized request is low. Two 3-bit counters,
cleared by ``rst``, count the edges with ``group_valid`` and ``group_first`` high and
those with ``encode_start`` high. At the ``encode_start`` whose count equals
the noted number, the encoder copy is loaded from the holding registers.

Because the quantizer copy changes at the edge that takes a sector's first
group, the lanes read ``origin_*`` and ``recip_*`` only from their second
stage on. ``cfg_core`` also needs every sector whose first group enters the
quantizer to get exactly one ``encode_start``, in order, a sector without
voxels included.

=================== ===== ===================================== ==============================
Register            Bits  Clock gate enable                     Gates
=================== ===== ===================================== ==============================
ring fields         1968  accepted shift, or ``ring_rst``       16, of 123 bits each
quantizer copy      96    serve, or ``rst``                     1
holding registers   1872  first load of a request, or ``rst``   16, one for each layer output
encoder copy        1872  encoder load, or ``rst``              16, one for each layer output
=================== ===== ===================================== ==============================

The group of layer output j holds ``w[j][0]`` to ``w[j][9]``, ``bias[j]``,
``scale[j]`` and ``shift[j]`` (117 bits). A gated register loads 0 at an edge
where its reset is high.

status
------

============================ === ==================================================
Signal                       Dir Meaning
============================ === ==================================================
``drop_outside[L-1:0]``      in  pulses from the lanes' ``out_outside``
``drop_probe[L-1:0]``        in  from ``hash_insert``
``drop_full[L-1:0]``         in  from ``hash_insert``
``sector_count``             in  from ``sector_ctrl``
``busy``                     in  from ``sector_ctrl``
``stat_*``                   out ports
============================ === ==================================================

The pulses of one cycle are counted and registered where they arrive, and the
count is added to its counter in the next cycle, so a counter shows an event
two cycles after its pulse. The counters hold at 65535. ``stat_busy`` follows
``busy`` two cycles late. ``rst`` clears every register. A cycle's count has
two bits, which covers L up to 3.
