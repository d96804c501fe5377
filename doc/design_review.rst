Brooklime-VFE design review
===========================

The plan was reviewed before any design work by reading and arithmetic. Each
row gives a failing case that the review showed, its severity, the fix that
the design carries (or the reason for none) and the test or run that covers
it. Rows DR-16 to DR-20 come from a second reading of the plan against the
requirements. Test names are the testbench's runs (``test=NAME``), the unit
testbenches under ``tb/unit`` and the flow's reports.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A sector of 511 voxels delivered sweep after sweep revisits every voxel
       once per sweep. With the record halves split by ID bit 8 the active IDs
       share one SRAM, which caps the rate near 1.03 points a cycle.
     - Halves by ID bit 0, victims of the other parity, a write-back buffer,
       and misses that never block other entries. The workload's order and
       points per voxel per sweep are stated in the specification.
     - The model's estimate (record SRAM accesses per point against points
       per voxel per sweep), and ``test=workload`` with ``FIGURE
       points_per_cycle``.
   * - DR-2
     - serious
     - The recent-key table keeps a key from sector k, so sector k+1 hits it
       and never inserts the voxel, which then has no coordinate record.
     - The table is cleared with the valid bits when a sector's first point
       enters the hash unit.
     - ``test=boundary`` (a sector boundary through a row of voxels), compared
       by coordinate.
   * - DR-3
     - serious
     - Sector k+1 follows at once while sector k's dirty entries drain. Its ID
       0 hits sector k's entry, or a stale written-back flag makes its fill
       read sector k-1's record.
     - Tags and written-back flags carry the buffer set, the write-back
       address comes from the tag, and the encoder starts only when no entry
       or buffered record of its set remains.
     - ``test=boundary`` (one-beat sectors reusing IDs), ``acc_file_tb``
       (close with 16 dirty entries).
   * - DR-4
     - serious
     - A slot of ``x xor y xor z`` sends a compact ground patch of 512 voxels
       to 32 home slots, so over 470 voxels are dropped.
     - An H3 matrix whose columns for the low five bits of the x and y
       indices are independent, so an aligned patch maps to distinct slots.
     - ``test=ground`` with the drop counters at zero.
   * - DR-5
     - serious
     - Two new keys with one home slot, in one cycle or one cycle apart. The
       second reads the slot before the first insert is written and takes it
       as well.
     - Pending inserts stay in the recent-key table with their slot, every
       probe compares its slot with them, and the valid bit is set when the
       insert is decided.
     - ``test=collide``, whose race sectors put one new key on both lanes at
       every offset of 0 to 7 groups and bring keys back after they leave
       the recent-key table, ``hash_insert_tb``, and the bench's assertion that
       no coordinate appears twice in a sector.
   * - DR-6
     - serious
     - With a toggle handshake a ring reset after one update looks like a new
       request, and a core reset makes the copy depend on the number of
       earlier updates.
     - A four-phase handshake of level signals, each reset to 0, with the
       request falling one ring cycle before the fields clear, and the ring
       ignoring its controls until the acknowledge has fallen.
     - ``test=resets`` (each reset alone after one and two updates, ring
       resets at many offsets of a pending update), ``cfg_tb``.
   * - DR-7
     - serious
     - A copy at a sector boundary changes the weights while the previous
       sector is still being encoded, and pairs the new sector's old grid
       with new weights.
     - One configuration per sector. Quantizer fields are copied at the next
       sector's first point, encoder fields are applied when the encoder
       starts that sector.
     - ``test=config`` (updates around a short sector after a full one).
   * - DR-8
     - serious
     - With a response latency of several cycles, a two-entry skid buffer
       loses responses when ``bb_rsp_ready`` falls while requests arrive.
     - An 8-entry response FIFO for a latency of 5, with ``bb_req_ready``
       from its free count.
     - ``test=backbone``, ``bb_port_tb`` (ready dropped for 1 to 8 cycles in
       every phase, each response's ID checked).
   * - DR-9
     - serious
     - Clock-gate enables are low at power-up, so gated registers see no edge
       and a synchronous reset leaves them unknown.
     - The synchronized reset is ORed into every clock-gate enable, and tags,
       valid bits and state machines are on ungated clocks.
     - The four-state reset simulation (``make reset-x``), which also
       requires the gated configuration registers to be known after reset.
   * - DR-10
     - minor
     - A reset counted from the pin lets beats taken in the two cycles before
       the internal reset be accepted and then lost without a rule.
     - The specification counts a reset from its internal assertion, states
       the latency of three edges and says that such transfers are
       discarded.
     - ``test=resets`` (an access in the first cycle after each reset, resets
       in mid-traffic).
   * - DR-11
     - serious
     - At 93 um of core height a 9 um gap beside an 84 um macro stays empty,
       and about 790 signals would cross the west record SRAM against about
       650 free M6 tracks.
     - A core of at least 98 um, blockages on gaps under 14 um, sort and
       segment against the file, and the signals crossing each wall counted
       in the floorplan document.
     - The floorplan check in CI and the M6 usage over each wall at global
       route.
   * - DR-12
     - minor
     - With a second forward multiplexer the accumulate path is about 720 ps
       in LVT at SS.
     - No forward multiplexer (the entry's own flip-flops hold the result),
       SLVT on the path where it is needed, counted per unit.
     - Placed timing of the file's paths at SS and the SLVT share per unit.
   * - DR-13
     - minor
     - An SRAM clock 50 ps early still misses hold at FF on every SRAM input
       and costs 50 ps of setup.
     - SRAMs on the register tree, one hold buffer per SRAM input budgeted.
     - FF hold at every SRAM input after the clock tree, in the clock
       report of the first routed layout (+2.7 ps worst).
   * - DR-14
     - minor
     - The SRAM views charge 1.345 pJ on every clock edge, so a grid sized for
       the specification's SRAM estimates alone is far too light.
     - Each SRAM's clock is gated by its chip enable, and the strap pitch
       follows the whole power, with an M9 strap over every macro.
     - Sign-off's power, ir and grid checks on the first routed database,
       which led to straps at both ends of every column (drop 1.4% on VDD
       and 2.5% on VSS).
   * - DR-15
     - minor
     - The encoder serves a sector only when all of it is encoded, so a
       511-voxel sector needs about 3,600 points in the next one to hide its
       encode.
     - Stated in the throughput budget and in the workload's statistics.
     - The model's estimate and ``test=workload``.
   * - DR-16
     - serious
     - A voxel returns while its record waits in the write-back buffer. The
       fill reads zeros or an old SRAM record, and the later write-back is
       overwritten, so points are lost.
     - The fill takes the newest matching record in the write-back buffer,
       including one being written, before the SRAM.

       A fill can never find two records of its voxel, so the choice of the
       newer one is asserted rather than tested. Let voxel V be evicted as
       record A, and let the fill of its return be reserved in cycle r. That
       fill copies A and merges at r+3 at the earliest, V can be a victim again
       at r+5, and the fill of its next return is issued at r+9 at the
       earliest. A must still be buffered then, so its write must be held from
       r+1 to r+7. A write is held only while a fill of its SRAM is at issue.
       The next fill at issue takes V's fill slot at r+4 at the latest, and a
       fill allocated with V's second eviction reaches issue at r+7, so two
       more fills must be allocated between V's return and its second eviction.
       A second eviction by the flush is harmless, because no fill of its set
       follows it until the set has flushed. Besides A and V's second record,
       V's two returns and those two fills each evict a victim behind A. At
       most one of them can take a free entry, because V was evicted while none
       was eligible, so at least five records would have to share the four
       slots. Records queued ahead of A could stand in for the fills, but each
       one takes a slot as well. With one such fill and all four slots in use,
       A can still be buffered, being written, when V's second record arrives,
       but no fill of V is issued by then.
     - ``test=thrash``, ``acc_file_tb`` (a voxel returning a few cycles after
       its eviction, totals checked, and one even voxel among odd ones, which
       odd misses evict as soon as its fill merges). A directed sector of
       ``acc_file_tb`` evicts a voxel again while the fill of another voxel
       holds the write of its first record, which puts two records of the voxel
       in the buffer for one cycle, the older one being written, at ``LANES`` 2
       and 3 (``LANES`` 1 has too few ports for it). The bench fails any fill
       that finds more than one buffered record of its voxel, and fails the run
       if that directed cycle is not reached. In eight seeds of 300 sectors at
       each of ``LANES`` 1, 2 and 3 (1,127,763 fills) no fill found two, and
       only the directed sector held two records of one voxel.
   * - DR-17
     - serious
     - The end of a backbone offer is undefined, so a backbone that takes
       ``bb_sector_valid`` in the cycle after ``bb_sector_done`` releases the
       next sector unread.
     - ``bb_sector_valid`` falls after done and stays low for at least one
       cycle, and done and requests count only during an offer.
     - ``test=backbone``, ``bb_port_tb``.
   * - DR-18
     - serious
     - A ring reset between the quantizer copy and the encoder copy leaves a
       new grid with old weights.
     - The encoder fields are captured into holding registers at the first
       copy and loaded when the encoder starts that sector. No further update
       is served before then.
     - ``test=resets`` (ring reset between the copies), ``cfg_tb``.
   * - DR-19
     - minor
     - The ring silently ignores a second update, and no port shows when
       shifting is allowed, so a configuration can be shifted in misaligned.
     - A registered ``ring_busy`` output on the west edge, high from an
       accepted update until the acknowledge has fallen.
     - ``test=config``, ``cfg_tb``.
   * - DR-20
     - serious
     - A new entry filled with zeros makes every minimum zero.
     - Minima are kept inverted and accumulated as maxima, so zero is the
       correct starting value. They are inverted back in the encoder.
     - ``test=config`` (a voxel whose minimum height offset is well above
       zero), ``sort_segment_tb``, ``encoder_tb``.
