Brooklime-VFE design review
===========================

The plan was reviewed before any design work by reading and arithmetic. Each
row gives a failing case that the review showed, its severity, the fix that
the design carries (or the reason for none) and the test or run that covers
it. Rows DR-16 to DR-20 come from a second reading of the plan against the
requirements. Rows PR-1 to PR-5 come from the review of the power recovery
plan of release 1.1, and rows RG-1 to RG-6 from that of its register gating
(specification, *Register gating*). Test
names are the testbench's runs (``test=NAME``), the unit testbenches under
``tb/unit`` and the flow's reports. Where a row says that a test was seen to
fail, a copy of the RTL with the named fault was built outside the repository
and run through the test's own script, which takes another RTL file
(``VALID_BITS_RTL``, ``ACC_FILE_RTL``) or folder (``RESET_SWEEP_RTL``).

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
   * - PR-1
     - serious
     - The reset pipeline (12 copies of the core reset) reads as an idle
       register group worth a gate. Gated by the early reset, it closes one
       edge before the copies release and the core never leaves reset. Gated
       by the late reset, the copies never assert again. The ring handshake's
       synchronizers change only when the other clock moves, so no enable of
       this clock opens their gate, and the core misses a request. Registers
       that the early reset resets (the ready outputs) miss the fourth edge
       while idle and stay high in reset.
     - Reset synchronizers and pipelines, the handshake's synchronizers,
       registers that the early reset resets, and state machines stay
       ungated. A gate's enable includes the reset that its own registers
       see.
     - The four-state reset check (``make reset-x``) and ``reset_sweep_tb``,
       which resets the block in each of 14 cycles of an idle ring period and
       in each cycle from a busy sector's first beat to one cycle after its
       release (215 resets), holds the ready and valid
       outputs low from the fourth edge, and then needs a ring update taken
       and a sector of eight voxels offered. It was seen to fail with the copies
       gated by the early reset (watchdog), with the request synchronizer gated
       by ``group_valid`` (one voxel instead of eight, ``ring_busy`` stuck) and
       with ``s_axis_tready`` behind a gate opened by port activity alone (high
       from the fourth edge).
   * - PR-2
     - serious
     - Gating inside a unit whose locked unit build compiles only its own file
       (the status counters, the sector controller) needs the clock gate module
       and ``scan_en``, so the locked unit scripts no longer build and CI fails.
     - Gates only inside units whose locked unit builds already compile the
       clock gate and its model (here ``hash_insert`` and ``acc_file``), or at
       the parent with the unit's ports unchanged.
     - ``make unit`` on a clean clone with the locked testbench. ``make ci``
       on a clean clone has not been run on the gated RTL.
   * - PR-3
     - serious
     - A valid-bit gate whose enable misses its copy of the sector clear leaves
       sector k's bits set in sector k+1. IDs and features stay right and only
       probes and bank reads rise, so the locked testbench, which cannot grow,
       catches it only by chance.
     - A unit testbench of the valid bits beside the locked one, in ``make
       unit`` and CI: random fills, sector close with all 1,024 bits clear,
       reset in mid-sector. A survivor in new enable logic gets such a test
       and a review row.
     - ``valid_bits_tb``, seen to fail on an enable without the clear (26 bits
       still set after the first close). With every group's clear removed
       the testbench's runs failed as well (all but ``test=outside``, by lost
       voxels and probe drops), but a fault in one group's clear is what they
       can miss. Sign-off's mutants check (``make function-checks`` on commit
       dfd982c) caught 30 of 30 and 20 of 20 mutants with none left, and
       the one it drew in the new enable logic (the valid bits' group decode
       inverted) was caught by ``test=ground``.
   * - PR-4
     - serious
     - A new tree whose mean insertion moves by more than the port slack
       (9.4 ps of setup at SS on ``bb_rsp_ready``, about 18 ps of hold at FF
       on the point stream and ``scan_in``) fails in a chip balanced to
       release 1.0.1, while ``make port-budgets``, which counts from the new
       mean, shows nothing.
     - The mean insertion of ``clk`` and ``ring_clk`` stays within 5 ps of
       release 1.0.1's at SS and FF, set by the trunk. Otherwise the release
       states the interface change at each corner and gives the port table
       against both means.
     - The means at the clock tree stage and in ``make check-views``
       (flat timing of the views). On layout-1.1-2 ``ring_clk`` is within
       2.5 ps, and ``clk`` is 18.6 ps early at SS and 23.2 ps early at FF,
       which the trunk alone could not correct (runs clock-tree-1 and
       layout-1.1-2). Release 1.1's integration guide (commit f5e096e),
       *Moving from release 1.0.1*, states the change and gives the port
       slack against both means.
       Every port keeps positive slack against release 1.0.1's mean, the
       least 10.3 ps of setup at SS (``bb_rsp_ready``) and 19.6 ps of hold
       at FF (``scan_out``). Open: the rule itself is missed for ``clk``.
   * - PR-5
     - serious
     - If the power goal is missed after three attempts and listed as
       pending, the release bars (nothing open) cannot pass, and the job has
       no end.
     - Then the record run ends SIGNOFF OPEN with that row alone, release
       1.1 is stated as not signed off, and release 1.0.1 stays the
       signed-off release.
     - Not needed so far: the first layout of release 1.1 that meets every
       clock limit draws 45.74 mW against the goal of 48.7 mW (run
       power-table-2), so the goal stands in ``signoff/vfe.toml`` with no
       pending row. The record run signoff-1.1-2 and the release run
       release-3 both printed SIGNOFF PASS with the goal met.
   * - RG-1
     - serious
     - The valid bits are gated in 32 groups of 32. A group decoded to the
       wrong clear copy keeps another eighth's bits across the clear, and a
       group whose insert decode is registered once more opens a cycle late
       and loses the insert.
     - Each group's enable is its decode of ``set_slot[9:5]`` from registers,
       the clear copy of its own eighth and ``rst``.
     - ``valid_bits_tb``, which clears each copy alone after a full fill and
       compares every bit in every cycle. It was seen to fail with the groups
       on copy ``group / 8`` and with a registered insert decode.
       ``hash_insert_tb`` and the testbench's runs.
   * - RG-2
     - serious
     - The written-back flags are gated in 32 groups of 32. A group without
       its set's clear keeps sector k's flags, so the next sector on that set
       fills its new voxels from old records in the SRAM.
     - Each group's enable is its decode of ``{write_sram[1], write_id[8:5]}``
       from registers and the clear of its set, which carries ``rst``.
     - ``written_flags_tb``, which runs sectors on alternate sets that reuse
       IDs, checks a set's flags right after its sector starts and reads every
       voxel back. It was seen to fail with the enable lacking the clear (271
       flags of set 0 still set) and lacking ``rst``. ``acc_file_tb``,
       ``test=boundary`` and ``test=thrash``.
   * - RG-3
     - minor
     - The file's entry tags, fill targets, request queue and buffer tags are
       gated. A gate opened by the wrong condition, or a load that no longer
       waits for the allocation, writes a tag or target that a later hit, fill
       or write-back reads.
     - The fill target and buffer gates open where the ungated registers
       loaded (the slot's reservation, an eviction into the slot). The tag and
       queue gates open on the registered miss, and their registers still load
       only at the allocation. None of these registers has a reset, because
       their valid bits qualify them.
     - ``acc_file_tb``, which was seen to fail with the tags loaded on
       ``miss_valid`` instead of the allocation, and with the queue written,
       and the fill target and buffer gates opened, one slot off.
       ``written_flags_tb`` and the testbench's runs.
   * - RG-4
     - serious
     - A clock gate sits above its registers in the clock tree, so an enable
       from a long path arrives after the gate's own clock edge and the gate
       opens a cycle late. The entry tags' first enable, the whole allocate
       condition, missed the gate's check by about 69 ps in synthesis timing
       without a layout.
     - Every new enable is a short decode of registers of its own unit. The
       tag and queue gates open on ``miss_valid`` rather than the allocation.
       The clear of the written-back flags comes from ``hash_insert``'s
       registered ``sector_start``.
     - Timing of the synthesized netlist of commit 19c969b at the gates'
       enable pins, without a layout or clock tree. Worst slack: valid bits
       256 ps, written-back flags 103 ps, entry tags 216 ps, fill targets
       337 ps, request queue 377 ps, buffer tags 49 ps. This timing is
       pessimistic (it gives -217 ps at ``hash_insert``'s record gate, which
       release 1.0.1 closed), so it ranks the enables rather than passing
       them. On layout-1.1-2 the worst enable slack of every clock gate at
       SS is +13.4 ps at the clock tree stage, and sign-off's slack check,
       which times the gates' enable pins, passes in both modes (run
       slack-1.1-2).
   * - RG-5
     - serious
     - A gated register with a reset whose gate's enable lacks that reset
       keeps its power-up value, which a synchronous reset can no longer
       clear.
     - The valid bits' enable includes ``rst`` and the flags' enable their
       set's clear, which includes ``rst``.
     - ``valid_bits_tb`` and ``written_flags_tb`` start from random register
       values, and both were seen to fail with ``rst`` left out of the enable.
       The four-state reset check (``make reset-x``) on the RTL and the
       synthesized netlist.
   * - RG-6
     - minor
     - An enable of ``s_axis_tready`` and ``s_axis_tvalid`` on the input port
       register would open its gate in about a third of the cycles it opens
       now. The point_in unit testbench changes ``s_axis_tvalid`` at the edge
       that samples it, so the register loaded one beat late there and the
       test failed with 9,173 errors.
     - None. The port register keeps ``s_axis_tready`` as its enable, and the
       locked testbench stays as it is.
     - ``point_in_tb``.
