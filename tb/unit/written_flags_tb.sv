// Written-back flags unit testbench
`timescale 1ns/1ps

module written_flags_tb;

  parameter LANES = 2;
  parameter SECTORS = 24;

  localparam PORTS = 2 * LANES;

  reg clk = 1'b0;
  reg rst = 1'b1;
  always #0.357 clk = ~clk;

  reg  [PORTS-1:0]    update_valid = '0;
  reg  [9*PORTS-1:0]  update_id = '0;
  reg  [96*PORTS-1:0] update_record = '0;
  reg                 update_end = 1'b0;
  reg                 update_set = 1'b0;
  wire                update_ready;
  reg                 sector_start = 1'b0;
  reg                 sector_start_set = 1'b0;
  wire                flushed;
  wire                flushed_set;
  reg                 read_valid = 1'b0;
  reg                 read_set = 1'b0;
  reg  [8:0]          read_id = '0;
  wire [95:0]         read_record;

  acc_file #(.LANES(LANES)) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .update_valid     (update_valid),
    .update_id        (update_id),
    .update_record    (update_record),
    .update_end       (update_end),
    .update_set       (update_set),
    .update_ready     (update_ready),
    .sector_start     (sector_start),
    .sector_start_set (sector_start_set),
    .flushed          (flushed),
    .flushed_set      (flushed_set),
    .read_valid       (read_valid),
    .read_set         (read_set),
    .read_id          (read_id),
    .read_record      (read_record)
  );

  // Every update carries a count of one and nothing else, so a voxel's record is its count of updates
  int          counts [int];
  int          errors = 0;
  int          cycle = 0;
  int          updates = 0;
  int          reads = 0;
  int          flags_seen = 0;
  int          sram_fills = 0;
  int          flushes = 0;
  bit          flushed_seen = 0;
  bit          flushed_set_seen = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst && flushed) begin
      flushed_seen = 1;
      flushed_set_seen = flushed_set;
    end
    if (!rst && dut.fill_reserve && dut.source_sram) sram_fills++;
  end

  // Send one word of distinct IDs and wait until the file takes it
  task automatic send_word(input bit set, input int pool);
    int ids [$];
    @(negedge clk);
    #0.01;
    update_valid = '0;
    update_set = set;
    update_end = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      int id;
      id = $urandom_range(0, pool - 1);
      if (id inside {ids} || $urandom_range(0, 3) == 0) continue;
      ids.push_back(id);
      update_valid[port] = 1'b1;
      update_id[9*port +: 9] = 9'(id);
      update_record[96*port +: 96] = 96'd1;
    end
    forever begin
      @(posedge clk);
      if (update_ready) break;
    end
    foreach (ids[index]) begin
      counts[ids[index]] = counts.exists(ids[index]) ? counts[ids[index]] + 1 : 1;
      updates++;
    end
    #0.01;
    update_valid = '0;
  endtask

  task automatic send_end(input bit set);
    @(negedge clk);
    #0.01;
    update_end = 1'b1;
    update_set = set;
    forever begin
      @(posedge clk);
      if (update_ready) break;
    end
    #0.01;
    update_end = 1'b0;
  endtask

  // Take the set for a new sector and find its flags clear one edge later, with the other set's kept
  task automatic start_sector(input bit set);
    bit [511:0] other;
    @(negedge clk);
    #0.01;
    other = dut.written[512*(!set) +: 512];
    sector_start = 1'b1;
    sector_start_set = set;
    @(negedge clk);
    #0.01;
    sector_start = 1'b0;
    if (dut.written[512*set +: 512] !== '0)
      fail($sformatf("%0d flags of set %0d still set after the sector start", $countones(dut.written[512*set +: 512]), set));
    if (dut.written[512*(!set) +: 512] !== other) fail($sformatf("flags of set %0d changed by the start of set %0d", !set, set));
    counts.delete();
  endtask

  // Read every voxel of the sector after its flush and compare the counts. IDs without updates are
  // skipped, because their SRAM words still hold older sectors' records.
  task automatic read_back(input bit set, input int pool);
    for (int id = 0; id < pool; id++) begin
      if (!counts.exists(id)) continue;
      @(negedge clk);
      #0.01;
      read_valid = 1'b1;
      read_set = set;
      read_id = 9'(id);
      @(negedge clk);
      #0.01;
      read_valid = 1'b0;
      repeat (2) @(negedge clk);
      if (read_record !== 96'(counts[id]))
        fail($sformatf("set %0d ID %0d read %0d, expected %0d", set, id, read_record[7:0], counts[id]));
      reads++;
    end
  endtask

  task automatic reset_now(input int edges);
    @(negedge clk);
    #0.01;
    rst = 1'b1;
    update_valid = '0;
    update_end = 1'b0;
    repeat (edges) @(negedge clk);
    #0.01;
    rst = 1'b0;
    if (dut.written !== '0) fail($sformatf("%0d flags still set after the reset", $countones(dut.written)));
    counts.delete();
  endtask

  // Run one sector on a set, optionally reset after some of its words
  task automatic run_sector(input bit set, input int reset_after);
    int pool;
    int words;
    int flags;
    pool = $urandom_range(20, 200);
    words = pool * $urandom_range(2, 10) / PORTS;
    start_sector(set);
    for (int word = 0; word < words; word++) begin
      if (word == reset_after) begin
        reset_now($urandom_range(1, 4));
        return;
      end
      send_word(set, pool);
    end
    flushed_seen = 0;
    send_end(set);
    while (!flushed_seen) @(posedge clk);
    flushes++;
    if (flushed_set_seen !== set) fail($sformatf("flushed set %0d, expected %0d", flushed_set_seen, set));

    // Allow a flag only on a voxel of this sector
    flags = 0;
    for (int id = 0; id < 512; id++) begin
      if (dut.written[512*set + id]) begin
        flags++;
        if (!counts.exists(id)) fail($sformatf("flag of set %0d ID %0d set without an update", set, id));
      end
    end
    flags_seen += flags;
    read_back(set, pool);
  endtask

  initial begin
    bit set;
    $display("written_flags_tb: LANES %0d, %0d sectors", LANES, SECTORS);

    // Leave reset from a random start state
    repeat (4) @(negedge clk);
    #0.01;
    rst = 1'b0;
    if (dut.written !== '0) fail("flags set after the first reset");

    // Sectors on alternate sets, reusing IDs, so a stale flag would fill from an old record
    set = 1'b0;
    for (int sector = 0; sector < SECTORS; sector++) begin
      run_sector(set, -1);
      set = !set;
      if (sector % 6 == 5) $display("written_flags_tb: %0d sectors, %0d updates, %0d flags, %0d fills from the SRAMs",
                                    sector + 1, updates, flags_seen, sram_fills);
    end

    // Reset in mid-sector, then run both sets again from set 0
    for (int trial = 0; trial < 8; trial++) begin
      run_sector(trial[0], $urandom_range(5, 60));
      run_sector(1'b0, -1);
      run_sector(1'b1, -1);
    end
    $display("written_flags_tb: resets in mid-sector done, %0d reads compared", reads);

    if (flags_seen == 0 || sram_fills == 0) fail("no flag was set or no fill read an SRAM");
    if (errors == 0) $display("UNIT PASS written_flags");
    else $display("UNIT FAIL written_flags: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("UNIT FAIL written_flags: watchdog");
    $finish;
  end

endmodule
