// Sort and segment unit testbench
`timescale 1ns/1ps

module sort_segment_tb;

  parameter LANES = 2;
  parameter SECTORS = 60;
  parameter RATE_SECTORS = 2;

  localparam ENTRIES = 8 * LANES;
  localparam PORTS = 2 * LANES;

  reg clk = 1'b0;
  reg rst = 1'b1;
  always #0.357 clk = ~clk;

  reg  [LANES-1:0]      point_valid = '0;
  reg  [9*LANES-1:0]    point_id = '0;
  reg  [40*LANES-1:0]   point_payload = '0;
  reg                   point_end = 1'b0;
  reg                   point_set = 1'b0;
  wire                  point_ready;
  wire                  window_valid;
  wire [ENTRIES-1:0]    window_entry_valid;
  wire [9*ENTRIES-1:0]  window_id;
  wire [40*ENTRIES-1:0] window_payload;
  wire                  window_end;
  wire                  window_set;
  wire                  window_ready;
  wire [PORTS-1:0]      update_valid;
  wire [9*PORTS-1:0]    update_id;
  wire [96*PORTS-1:0]   update_record;
  wire                  update_end;
  wire                  update_set;
  reg                   update_ready = 1'b0;

  sort_window #(.LANES(LANES)) sorter (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .point_valid        (point_valid),
    .point_id           (point_id),
    .point_payload      (point_payload),
    .point_end          (point_end),
    .point_set          (point_set),
    .point_ready        (point_ready),
    .window_valid       (window_valid),
    .window_entry_valid (window_entry_valid),
    .window_id          (window_id),
    .window_payload     (window_payload),
    .window_end         (window_end),
    .window_set         (window_set),
    .window_ready       (window_ready)
  );

  segment_reduce #(.LANES(LANES)) reducer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .window_valid       (window_valid),
    .window_entry_valid (window_entry_valid),
    .window_id          (window_id),
    .window_payload     (window_payload),
    .window_end         (window_end),
    .window_set         (window_set),
    .window_ready       (window_ready),
    .update_valid       (update_valid),
    .update_id          (update_id),
    .update_record      (update_record),
    .update_end         (update_end),
    .update_set         (update_set),
    .update_ready       (update_ready)
  );

  // Reference record arithmetic
  function automatic [95:0] point_record(input [39:0] payload);
    point_record = {~payload[39:32], ~payload[23:16], payload[23:16],
                    8'd0, payload[31:24], 8'd0, payload[23:16], 8'd0, payload[15:8], 8'd0, payload[7:0], 8'd1};
  endfunction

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

  class expected_item;
    bit              is_end;
    bit              set;
    bit [95:0]       runs [int];
    bit [95:0]       totals [int];
  endclass

  // Stimulus queues and reference state
  int                   sector_ids [$];
  bit [39:0]            sector_payloads [$];
  expected_item         expected [$];
  expected_item         open_window;
  int                   open_count = 0;
  bit [95:0]            sent_totals [int];
  bit [95:0]            received_totals [int];
  int                   errors = 0;
  int                   updates_seen = 0;
  int                   windows_seen = 0;
  int                   markers_seen = 0;
  int                   points_sent = 0;
  int                   cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic close_window(input bit set);
    if (open_count > 0) begin
      expected.push_back(open_window);
    end
    open_window = new();
    open_window.set = set;
    open_count = 0;
  endtask

  // Build one sector of points with repeated IDs. Kinds: 0 empty, 1 one point, 2 three windows of one voxel
  // with the largest offsets and intensity (the widest sums), 3 random, 4 long for the full-rate phase.
  task automatic make_sector(input int kind);
    int count;
    int pool [$];
    int pool_size;
    int id;
    int run;
    bit [39:0] payload;
    sector_ids.delete();
    sector_payloads.delete();
    case (kind)
      0: count = 0;
      1: count = 1;
      2: count = ENTRIES * 3;
      4: count = 1200;
      default: count = $urandom_range(1, 200);
    endcase
    pool_size = $urandom_range(1, 40);
    for (int i = 0; i < pool_size; i++) pool.push_back($urandom_range(0, 510));
    while (sector_ids.size() < count) begin
      id = pool[$urandom_range(0, pool_size - 1)];
      run = $urandom_range(1, 6);
      for (int i = 0; i < run && sector_ids.size() < count; i++) begin
        payload = {$urandom, $urandom};
        if (kind == 2) begin
          id = 77;
          payload = {8'd0, 8'd255, 8'd255, 8'd255, 8'd255};
        end
        sector_ids.push_back(id);
        sector_payloads.push_back(payload);
      end
    end
  endtask

  // Drive the point link, one sector after another
  int  sector = 0;
  wire full_rate = sector >= SECTORS - RATE_SECTORS;
  int  rate_points = 0;
  int  rate_first = 0;
  int  rate_last = 0;
  bit  sector_ready = 0;
  bit  word_valid = 0;
  bit  word_end = 0;

  always @(negedge clk) begin
    if (!rst && sector < SECTORS) begin
      if (!sector_ready) begin
        make_sector(sector == 0 ? 1 : sector == 1 ? 2 : sector == 2 ? 0 : full_rate ? 4 : 3);
        sector_ready = 1;
        point_set = sector[0];
        open_window = new();
        open_window.set = point_set;
        open_count = 0;
      end
      if (!word_valid && (full_rate || $urandom_range(0, 9) < 8)) begin
        point_valid = '0;
        point_end = 1'b0;
        if (sector_ids.size() == 0) begin
          point_end = 1'b1;
          word_valid = 1;
          word_end = 1;
        end else begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (sector_ids.size() > 0 && (full_rate || $urandom_range(0, 4) != 0)) begin
              point_valid[lane] = 1'b1;
              point_id[9*lane +: 9] = sector_ids.pop_front()[8:0];
              point_payload[40*lane +: 40] = sector_payloads.pop_front();
            end
          end
          word_valid = |point_valid;
          word_end = 0;
        end
      end
    end
    update_ready = full_rate || $urandom_range(0, 9) < 7;
  end

  // Record accepted points in the reference
  always @(posedge clk) begin
    cycle++;
    if (!rst && point_ready && word_valid) begin
      if (word_end) begin
        close_window(point_set);
        begin
          expected_item marker;
          marker = new();
          marker.is_end = 1;
          marker.set = point_set;
          marker.totals = sent_totals;
          sent_totals.delete();
          expected.push_back(marker);
        end
        sector++;
        sector_ready = 0;
        if (sector % 10 == 0) $display("sort_segment: %0d sectors sent, %0d points", sector, points_sent);
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (point_valid[lane]) begin
            int id;
            bit [95:0] record;
            id = point_id[9*lane +: 9];
            record = point_record(point_payload[40*lane +: 40]);
            open_window.runs[id] = open_window.runs.exists(id) ? merge(open_window.runs[id], record) : record;
            sent_totals[id] = sent_totals.exists(id) ? merge(sent_totals[id], record) : record;
            open_count++;
            points_sent++;
            if (full_rate) begin
              if (rate_points == 0) rate_first = cycle;
              rate_last = cycle;
              rate_points++;
            end
            if (open_count == ENTRIES) close_window(point_set);
          end
        end
      end
      word_valid = 0;
      #0.01;
      point_valid = '0;
      point_end = 1'b0;
    end
  end

  // Check that every window leaves sorted with empty entries last
  always @(posedge clk) begin
    if (!rst && window_valid && window_ready) begin
      bit seen_empty;
      seen_empty = 0;
      windows_seen++;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (window_entry_valid[entry]) begin
          if (seen_empty) fail("valid entry after an empty one");
          if (entry > 0 && window_id[9*entry +: 9] < window_id[9*(entry-1) +: 9]) fail("window not sorted");
          if (window_end) fail("entry valid with the marker");
        end else begin
          seen_empty = 1;
        end
      end
    end
  end

  // Compare updates with the reference windows
  always @(posedge clk) begin
    if (!rst && update_ready && ((|update_valid) || update_end)) begin
      expected_item item;
      if (expected.size() == 0) begin
        fail("update with nothing expected");
      end else begin
        item = expected[0];
        if (update_end) begin
          if (!item.is_end) fail("marker before the sector's last update");
          if (|update_valid) fail("update valid with the marker");
          if (update_set != item.set) fail($sformatf("marker set %0d expected %0d, totals %0d/%0d", update_set, item.set, received_totals.size(), item.totals.size()));
          foreach (item.totals[key]) begin
            if (!received_totals.exists(key) || received_totals[key] !== item.totals[key]) fail($sformatf("total of ID %0d", key));
          end
          if (received_totals.size() != item.totals.size()) fail("IDs in totals");
          received_totals.delete();
          markers_seen++;
          void'(expected.pop_front());
        end else begin
          for (int port = 0; port < PORTS; port++) begin
            if (update_valid[port]) begin
              int id;
              bit [95:0] record;
              id = update_id[9*port +: 9];
              record = update_record[96*port +: 96];
              updates_seen++;
              received_totals[id] = received_totals.exists(id) ? merge(received_totals[id], record) : record;
              if (item == null || item.is_end) begin
                fail("update beyond its window");
              end else begin
                if (update_set != item.set) fail("update set");
                if (!item.runs.exists(id)) begin
                  fail($sformatf("unexpected ID %0d in window", id));
                end else begin
                  if (item.runs[id] !== record) fail($sformatf("record of ID %0d: %h expected %h", id, record, item.runs[id]));
                  item.runs.delete(id);
                end
                if (item.runs.size() == 0) begin
                  void'(expected.pop_front());
                  item = null;
                end
              end
            end
          end
          if (item != null && item != expected[0]) fail("window bookkeeping");
        end
      end
    end
  end

  initial begin
    $display("sort_segment: LANES=%0d, %0d sectors", LANES, SECTORS);
    repeat (5) @(posedge clk);
    #0.1 rst = 1'b0;
    fork
      begin
        wait (sector == SECTORS && expected.size() == 0);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (200000) @(posedge clk);
        fail("timeout");
      end
    join_any
    if (expected.size() != 0) fail($sformatf("%0d expected items left", expected.size()));
    if (markers_seen != SECTORS) fail($sformatf("%0d markers for %0d sectors", markers_seen, SECTORS));
    $display("sort_segment: %0d points, %0d windows, %0d updates, %0d markers", points_sent, windows_seen, updates_seen, markers_seen);
    $display("sort_segment: full-rate phase %0d points in %0d cycles, %0.2f points a cycle", rate_points,
             rate_last - rate_first + 1, real'(rate_points) / real'(rate_last - rate_first + 1));
    if (real'(rate_points) / real'(rate_last - rate_first + 1) < 0.95 * LANES) fail("full-rate phase below L points a cycle");
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

endmodule
