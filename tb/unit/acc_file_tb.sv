// Accumulator file unit testbench
`timescale 1ns/1ps

module acc_file_tb;

  parameter LANES = 2;
  parameter SECTORS = 30;

  localparam PORTS = 2 * LANES;

  reg clk = 1'b0;
  reg rst = 1'b1;
  always #0.357 clk = ~clk;

  reg  [PORTS-1:0]     update_valid = '0;
  reg  [9*PORTS-1:0]   update_id = '0;
  reg  [96*PORTS-1:0]  update_record = '0;
  reg                  update_end = 1'b0;
  reg                  update_set = 1'b0;
  wire                 update_ready;
  reg                  sector_start = 1'b0;
  reg                  sector_start_set = 1'b0;
  wire                 flushed;
  wire                 flushed_set;
  reg                  read_valid = 1'b0;
  reg                  read_set = 1'b0;
  reg  [8:0]           read_id = '0;
  wire [95:0]          read_record;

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

  // Reference merge of two records
  function automatic [95:0] merge(input [95:0] left, input [95:0] right);
    reg [16:0] sum;
    reg [8:0]  count;
    count = {1'b0, left[7:0]} + {1'b0, right[7:0]};
    merge[7:0] = count[8] ? 8'hff : count[7:0];
    for (int field = 0; field < 4; field++) begin
      sum = {1'b0, left[8+16*field +: 16]} + {1'b0, right[8+16*field +: 16]};
      merge[8+16*field +: 16] = sum[16] ? 16'hffff : sum[15:0];
    end
    for (int field = 0; field < 3; field++) begin
      merge[72+8*field +: 8] = (left[72+8*field +: 8] > right[72+8*field +: 8]) ? left[72+8*field +: 8] : right[72+8*field +: 8];
    end
  endfunction

  function automatic [95:0] random_record(input bit heavy);
    reg [95:0] value;
    value = {$urandom, $urandom, $urandom};
    if (heavy) begin
      value[7:0] = 8'd200 + 8'($urandom_range(0, 55));
      for (int field = 0; field < 4; field++) value[8+16*field +: 16] = 16'd40000 + 16'($urandom_range(0, 25535));
    end else begin
      value[7:0] = 8'($urandom_range(1, 16));
      for (int field = 0; field < 4; field++) value[8+16*field +: 16] = 16'($urandom_range(0, 16 * 255));
    end
    return value;
  endfunction

  // Reference totals per set and voxel, and per sector for the reads
  bit [95:0]  totals [2][int];
  bit         set_reading [2];
  int         errors = 0;
  int         cycle = 0;
  int         updates_sent = 0;
  int         reads_checked = 0;
  int         flushes_seen = 0;
  int         busy_cycles = 0;
  bit         end_sent [2];

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Send one word and wait for it to be taken
  task automatic send_word(input bit [PORTS-1:0] valid, input int ids [], input bit [95:0] records [], input bit is_end, input bit set);
    @(negedge clk);
    update_valid = valid;
    update_end = is_end;
    update_set = set;
    for (int port = 0; port < PORTS; port++) begin
      update_id[9*port +: 9] = ids[port][8:0];
      update_record[96*port +: 96] = records[port];
    end
    forever begin
      @(posedge clk);
      if (update_ready) break;
    end
    for (int port = 0; port < PORTS; port++) begin
      if (valid[port]) begin
        totals[set][ids[port]] = totals[set].exists(ids[port]) ? merge(totals[set][ids[port]], records[port]) : records[port];
        updates_sent++;
      end
    end
    #0.01;
    update_valid = '0;
    update_end = 1'b0;
  endtask

  // Build and send one word of distinct IDs drawn by the sector's pattern
  task automatic send_pattern(input int kind, input int step, input bit set, input int pool []);
    bit [PORTS-1:0] valid;
    int             ids [];
    bit [95:0]      records [];
    int             used [int];
    int             id;
    ids = new[PORTS];
    records = new[PORTS];
    valid = '0;
    for (int port = 0; port < PORTS; port++) begin
      ids[port] = 0;
      records[port] = '0;
      if ($urandom_range(0, 3) != 0 || (kind == 2 && port == 0)) begin
        case (kind)
          1, 6: id = pool[(step * PORTS + port) % pool.size()];
          2: id = (port == 0) ? pool[0] : pool[$urandom_range(1, pool.size() - 1)];
          3: id = pool[(step * PORTS + port) % pool.size()];
          default: id = pool[$urandom_range(0, pool.size() - 1)];
        endcase
        if (!used.exists(id)) begin
          used[id] = 1;
          valid[port] = 1'b1;
          ids[port] = id;
          records[port] = random_record(kind == 4 || $urandom_range(0, 49) == 0);
        end
      end
    end
    if (valid != '0) send_word(valid, ids, records, 1'b0, set);
  endtask

  // Evict voxel 100 a second time while its first record is still buffered. Odd misses prefer
  // even victims and even misses odd ones, which picks every victim below. Voxels 102, 104, 201
  // and 203 are written back first, so that their fills come from the SRAM. Updates that hold
  // their merges keep the fill slots busy while the fill of 106 waits, and that wait holds the
  // write of the first record. A word of four IDs is needed, so LANES = 1 skips the sequence.
  task automatic send_second_eviction(input bit set);
    int plan [$];
    int step;

    // Write back the slot holders
    plan = '{4, 102, 104, 201, 203};
    for (int index = 0; index < 12; index += 4) plan = {plan, 4, 301 + 2 * index, 303 + 2 * index, 305 + 2 * index, 307 + 2 * index};
    plan = {plan, 2, 108, 110, 2, 325, 327, 2, 329, 331};

    // Place voxel 100 among fifteen odd voxels, then wait for the file to settle (a count of 0)
    plan = {plan, 1, 100, 0};

    // Return the holders, evict 100, return it, evict it again and return it once more
    plan = {plan, 1, 102, 4, 104, 201, 203, 100, 2, 100, 106};
    for (int index = 0; index < 3; index++) plan = {plan, 3, 104, 201, 203};
    plan = {plan, 4, 104, 201, 203, 102, 1, 205, 1, 100};

    step = 0;
    while (step < plan.size()) begin
      bit [PORTS-1:0] valid;
      int             ids [];
      bit [95:0]      records [];
      int             count;
      count = plan[step];
      if (count == 0) begin
        repeat (40) @(posedge clk);
      end else begin
        ids = new[PORTS];
        records = new[PORTS];
        valid = '0;
        for (int port = 0; port < PORTS; port++) begin
          ids[port] = (port < count) ? plan[step + 1 + port] : 0;
          records[port] = (port < count) ? random_record(0) : '0;
          valid[port] = port < count;
        end
        send_word(valid, ids, records, 1'b0, set);
      end
      step += count + 1;
    end
  endtask

  // Run every sector: start, updates, marker
  task automatic run_sector(input int sector, input int kind);
    bit   set;
    int   pool [];
    int   words;
    int   ids [];
    bit [95:0] records [];
    set = sector[0];
    while (set_reading[set] || end_sent[set]) @(posedge clk);
    @(negedge clk);
    sector_start = 1'b1;
    sector_start_set = set;
    totals[set].delete();
    @(negedge clk);
    sector_start = 1'b0;
    case (kind)
      0: begin pool = new[60]; words = 300; end
      1: begin pool = new[18]; words = 200; end
      2: begin pool = new[40]; words = 150; end
      3: begin pool = new[32]; words = 40; end
      4: begin pool = new[3]; words = 120; end
      6: begin pool = new[17]; words = 500; end
      7: begin pool = new[17]; words = 400; end
      default: begin pool = new[1]; words = 0; end
    endcase
    // Keep the first pools of neighbouring sectors equal so that IDs are reused at once in the other set
    for (int index = 0; index < pool.size(); index++) pool[index] = (kind == 3) ? index : (kind == 6) ? 2 * index : $urandom_range(0, 510);
    // Give one even ID among odd ones, so that an odd miss evicts the even voxel as soon as its fill is merged
    if (kind == 7) begin
      int base;
      base = $urandom_range(0, 200);
      foreach (pool[index]) pool[index] = (index == 0) ? 2 * base : 2 * (base + index) + 1;
    end
    // Start pattern 8 from an empty file, since its victims follow from the order of allocation
    if (kind == 8) begin
      while (end_sent[!set] || set_reading[!set]) @(posedge clk);
      if (PORTS >= 4) send_second_eviction(set);
    end
    for (int step = 0; step < words; step++) begin
      send_pattern(kind, step, set, pool);
      if (kind == 0 && $urandom_range(0, 4) == 0) repeat ($urandom_range(1, 3)) @(posedge clk);
    end
    ids = new[PORTS];
    records = new[PORTS];
    foreach (ids[port]) ids[port] = 0;
    foreach (records[port]) records[port] = '0;
    end_sent[set] = 1;
    send_word('0, ids, records, 1'b1, set);
    $display("acc_file: sector %0d (set %0d, pattern %0d) sent, %0d voxels", sector, set, kind, totals[set].size());
  endtask

  // After a flush, read every voxel of the set and compare three cycles later
  typedef struct {
    int        due;
    bit [95:0] expected;
    int        id;
  } pending_read;

  pending_read reads [$];

  // Count cycles in the same process that checks the reads, so that the two never race
  always @(posedge clk) begin
    cycle++;
    if (reads.size() > 0 && reads[0].due == cycle) begin
      if (read_record !== reads[0].expected)
        fail($sformatf("record of ID %0d: %h expected %h", reads[0].id, read_record, reads[0].expected));
      reads_checked++;
      void'(reads.pop_front());
    end
  end

  bit reader_busy = 0;

  // The encoder reads one set at a time
  task automatic read_set_records(input bit set);
    int ids [$];
    set_reading[set] = 1;
    end_sent[set] = 0;
    while (reader_busy) @(posedge clk);
    reader_busy = 1;
    begin
      bit [95:0] voxels [int];
      voxels = totals[set];
      foreach (voxels[id]) ids.push_back(id);
    end
    ids.shuffle();
    foreach (ids[index]) begin
      pending_read entry;
      @(negedge clk);
      read_valid = 1'b1;
      read_set = set;
      read_id = ids[index][8:0];
      // The request is sampled at the next edge, and the record is held in the third cycle after it
      entry.due = cycle + 4;
      entry.expected = totals[set][ids[index]];
      entry.id = ids[index];
      reads.push_back(entry);
      if ($urandom_range(0, 1) == 0) begin
        @(negedge clk);
        read_valid = 1'b0;
      end
    end
    @(negedge clk);
    read_valid = 1'b0;
    repeat (4) @(posedge clk);
    reader_busy = 0;
    set_reading[set] = 0;
  endtask

  // Watch the flushed pulses
  always @(posedge clk) begin
    if (!rst && flushed) begin
      flushes_seen++;
      if (!end_sent[flushed_set]) fail($sformatf("flushed set %0d without a marker", flushed_set));
      fork
        read_set_records(flushed_set);
      join_none
    end
  end

  // Count the cases that the patterns are meant to reach
  int cover_buffer_fill = 0;
  int cover_writing_fill = 0;
  int cover_sram_fill = 0;
  int cover_merge_wait = 0;
  int cover_back_to_back = 0;
  int cover_full_close = 0;
  int cover_dirty_victim = 0;
  int cover_saturated = 0;
  int cover_two_buffered = 0;
  bit [15:0] written_last = '0;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.fill_reserve && dut.source_buffer) cover_buffer_fill++;
      if (dut.fill_reserve && dut.source_buffer && dut.write_valid && dut.write_slot == dut.buffer_newest) cover_writing_fill++;
      if (dut.fill_reserve && !dut.buffer_found && dut.source_sram) cover_sram_fill++;
      if (dut.merge_valid && !dut.merge_done) cover_merge_wait++;
      for (int entry = 0; entry < 16; entry++) begin
        bit read_now;
        read_now = 0;
        for (int port = 0; port < PORTS; port++) read_now |= dut.read_select_low[16*port+entry];
        if (read_now && written_last[entry]) cover_back_to_back++;
      end
      written_last = dut.update_write;
      if (dut.head_valid && dut.head_end && $countones(dut.entry_valid & (dut.head_set ? dut.tag_set : ~dut.tag_set)) == 16)
        cover_full_close++;
      if (dut.allocate && dut.victim_occupied) cover_dirty_victim++;
      for (int port = 0; port < PORTS; port++) begin
        if (dut.write_select_low[16*port +: 16] != 0 && dut.port_sum[96*port+8 +: 16] == 16'hffff) cover_saturated++;
      end
      for (int first = 0; first < 4; first++) begin
        for (int second = first + 1; second < 4; second++) begin
          if (dut.buffer_valid[first] && dut.buffer_valid[second] && dut.buffer_set[first] == dut.buffer_set[second] &&
              dut.buffer_id[9*first +: 9] == dut.buffer_id[9*second +: 9])
            cover_two_buffered++;
        end
      end
    end
  end

  // Check that a fill never finds two buffered records of its voxel
  int fills_checked = 0;

  always @(posedge clk) begin
    if (!rst && dut.fill_reserve) begin
      int found;
      found = 0;
      for (int slot = 0; slot < 4; slot++) begin
        if (dut.buffer_valid[slot] && dut.buffer_set[slot] == dut.fill_issue_set && dut.buffer_id[9*slot +: 9] == dut.fill_issue_id)
          found++;
      end
      if (found > 1) fail($sformatf("fill of set %0d ID %0d found %0d buffered records", dut.fill_issue_set, dut.fill_issue_id, found));
      fills_checked++;
    end
  end

  // Check that no voxel has two entries
  always @(posedge clk) begin
    if (!rst) begin
      for (int first = 0; first < 16; first++) begin
        for (int second = first + 1; second < 16; second++) begin
          if (dut.entry_valid[first] && dut.entry_valid[second] && dut.tag_set[first] == dut.tag_set[second] &&
              dut.tag_id[9*first +: 9] == dut.tag_id[9*second +: 9])
            fail($sformatf("entries %0d and %0d hold one voxel", first, second));
        end
      end
      if (dut.head_valid) busy_cycles++;
    end
  end

  // Patterns: 0 thrash, 1 return through the buffer, 2 back-to-back, 3 close with 16 entries, 4 saturate, 5 empty,
  // 6 return with one ID parity, so that fills and write-backs meet on one SRAM, 7 one even voxel returning among odd ones,
  // 8 a voxel evicted twice while its first record is held
  int schedule [10] = '{1, 0, 2, 3, 3, 5, 4, 6, 7, 8};

  initial begin
    int start_cycle;
    $display("acc_file: LANES=%0d, %0d sectors", LANES, SECTORS);
    repeat (5) @(posedge clk);
    #0.1 rst = 1'b0;
    start_cycle = cycle;
    fork
      begin
        for (int sector = 0; sector < SECTORS; sector++) begin
          run_sector(sector, sector < 10 ? schedule[sector] : $urandom_range(0, 7));
        end
        wait (!end_sent[0] && !end_sent[1] && !set_reading[0] && !set_reading[1]);
        repeat (10) @(posedge clk);
      end
      begin
        repeat (400000) @(posedge clk);
        fail("timeout");
      end
    join_any
    $display("acc_file: %0d updates in %0d cycles, %0d flushes, %0d reads checked", updates_sent, cycle - start_cycle,
             flushes_seen, reads_checked);
    if (flushes_seen != SECTORS) fail($sformatf("%0d flushes for %0d sectors", flushes_seen, SECTORS));
    $display("acc_file: fills from the buffer %0d, from a record being written %0d, from the SRAM %0d",
             cover_buffer_fill, cover_writing_fill, cover_sram_fill);
    $display("acc_file: merges held by an update %0d, back-to-back updates %0d, closes with 16 entries %0d",
             cover_merge_wait, cover_back_to_back, cover_full_close);
    $display("acc_file: dirty victims %0d, saturated sums %0d", cover_dirty_victim, cover_saturated);
    $display("acc_file: cycles with two buffered records of one voxel %0d, fills checked for them %0d",
             cover_two_buffered, fills_checked);
    if (cover_buffer_fill == 0 || cover_writing_fill == 0 || cover_sram_fill == 0 || cover_merge_wait == 0 ||
        cover_back_to_back == 0 || cover_full_close == 0 || cover_dirty_victim == 0 || cover_saturated == 0 ||
        (PORTS >= 4 && cover_two_buffered == 0))
      fail("a planned case was not reached");
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

endmodule
