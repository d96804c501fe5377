// Hash insert unit
module hash_insert #(
  parameter LANES = 2
) (
  input  wire                clk,
  input  wire                rst,
  input  wire                scan_en,

  input  wire                in_group,
  input  wire                in_last,
  input  wire [LANES-1:0]    in_valid,
  input  wire [25*LANES-1:0] in_key,
  input  wire [40*LANES-1:0] in_payload,
  output reg                 group_stop,

  input  wire [1:0]          set_free,
  output reg                 sector_start,
  output reg                 sector_start_set,
  output reg                 sector_end,
  output reg                 sector_end_set,
  output reg  [9:0]          sector_end_voxels,

  output reg  [LANES-1:0]    point_valid,
  output reg  [9*LANES-1:0]  point_id,
  output reg  [40*LANES-1:0] point_payload,
  output reg                 point_end,
  output reg                 point_set,
  input  wire                point_ready,

  output reg  [1:0]          coord_write,
  output reg                 coord_set,
  output reg  [15:0]         coord_addr,
  output reg  [63:0]         coord_data,

  output reg  [LANES-1:0]    drop_probe,
  output reg  [LANES-1:0]    drop_full
);

  // Sector state. The clear is registered in nine copies, eight for the
  // valid bits and one for the rest, to keep each fan-out small.
  reg       active;
  reg       set_id;
  reg [8:0] clear_copies;
  reg [8:0] id_counter;

  wire sector_clear = clear_copies[8];
  wire sector_run = active & ~sector_clear;

  // Recent-key table and valid bits
  wire [17:0]  entry_valid;
  wire [449:0] entry_key;
  wire [179:0] entry_slot;
  wire [161:0] entry_id;
  reg  [1:0]   add_valid;
  reg  [49:0]  add_key;
  reg  [19:0]  add_slot;
  reg  [17:0]  add_id;

  hash_recent_table recent (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .clear       (sector_clear),
    .add_valid   (add_valid),
    .add_key     (add_key),
    .add_slot    (add_slot),
    .add_id      (add_id),
    .entry_valid (entry_valid),
    .entry_key   (entry_key),
    .entry_slot  (entry_slot),
    .entry_id    (entry_id)
  );

  reg  [LANES-1:0]    set_valid;
  reg  [10*LANES-1:0] set_slot;
  wire [10*LANES-1:0] lookup_slot;
  wire [LANES-1:0]    lookup_bit;

  hash_valid_bits #(
    .LANES (LANES)
  ) valid_bits (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .clear       (clear_copies[7:0]),
    .set_valid   (set_valid),
    .set_slot    (set_slot),
    .lookup_slot (lookup_slot),
    .lookup_bit  (lookup_bit)
  );

  // Lanes
  wire [LANES-1:0]    stop_request;
  wire [LANES-1:0]    queue_waiting;
  wire [LANES-1:0]    lane_finished;
  wire [LANES-1:0]    probe_busy;
  wire [25*LANES-1:0] probe_key;
  wire [10*LANES-1:0] probe_slot;
  wire [LANES-1:0]    probe_hit;
  wire [9*LANES-1:0]  probe_hit_id;
  wire [LANES-1:0]    probe_occupied;
  wire [LANES-1:0]    probe_known;
  wire [LANES-1:0]    probe_taken;
  wire [LANES-1:0]    probe_exhausted;
  wire [LANES-1:0]    probe_final;
  wire [LANES-1:0]    probe_room;
  wire [LANES-1:0]    park_room;
  wire [LANES-1:0]    in_flight;
  wire [3*LANES-1:0]  flight_valid;
  wire [75*LANES-1:0] flight_key;
  wire [30*LANES-1:0] flight_slot;
  reg  [LANES-1:0]    act_resolve;
  reg  [LANES-1:0]    act_insert;
  reg  [LANES-1:0]    act_read;
  reg  [LANES-1:0]    act_fetch;
  reg  [LANES-1:0]    act_step;
  reg  [LANES-1:0]    act_drop;
  reg  [LANES-1:0]    act_park;
  reg  [LANES-1:0]    act_drop_full;
  reg  [9*LANES-1:0]  act_id;
  wire [135:0]        bank_rows;
  wire [LANES-1:0]    found_valid;
  wire [25*LANES-1:0] found_key;
  wire [10*LANES-1:0] found_slot;
  wire [9*LANES-1:0]  found_id;
  wire [LANES-1:0]    out_valid;
  wire [9*LANES-1:0]  out_id;
  wire [40*LANES-1:0] out_payload;
  wire [LANES-1:0]    out_pop;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      hash_lane #(
        .LANES              (LANES)
      ) unit (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .push               (in_group & (in_valid[lane] | in_last)),
        .push_point         (in_valid[lane]),
        .push_last          (in_last),
        .push_key           (in_key[25*lane +: 25]),
        .push_payload       (in_payload[40*lane +: 40]),
        .stop_request       (stop_request[lane]),
        .queue_waiting      (queue_waiting[lane]),
        .sector_run         (sector_run),
        .sector_clear       (sector_clear),
        .lane_finished      (lane_finished[lane]),
        .entry_valid        (entry_valid),
        .entry_key          (entry_key),
        .entry_slot         (entry_slot),
        .entry_id           (entry_id),
        .lookup_slot        (lookup_slot[10*lane +: 10]),
        .lookup_bit         (lookup_bit[lane]),
        .probe_busy         (probe_busy[lane]),
        .probe_key          (probe_key[25*lane +: 25]),
        .probe_slot         (probe_slot[10*lane +: 10]),
        .probe_hit          (probe_hit[lane]),
        .probe_hit_id       (probe_hit_id[9*lane +: 9]),
        .probe_occupied     (probe_occupied[lane]),
        .probe_known        (probe_known[lane]),
        .probe_taken        (probe_taken[lane]),
        .probe_exhausted    (probe_exhausted[lane]),
        .probe_final        (probe_final[lane]),
        .probe_room         (probe_room[lane]),
        .park_room          (park_room[lane]),
        .probe_in_flight    (in_flight[lane]),
        .flight_valid       (flight_valid[3*lane +: 3]),
        .flight_key         (flight_key[75*lane +: 75]),
        .flight_slot        (flight_slot[30*lane +: 30]),
        .lanes_read         (act_read),
        .lanes_probe_key    (probe_key),
        .lanes_probe_slot   (probe_slot),
        .lanes_flight_valid (flight_valid),
        .lanes_flight_key   (flight_key),
        .lanes_flight_slot  (flight_slot),
        .act_resolve        (act_resolve[lane]),
        .act_insert         (act_insert[lane]),
        .act_read           (act_read[lane]),
        .act_step           (act_step[lane]),
        .act_drop           (act_drop[lane]),
        .act_park           (act_park[lane]),
        .act_id             (act_id[9*lane +: 9]),
        .bank_rows          (bank_rows),
        .watch_valid        (found_valid),
        .watch_key          (found_key),
        .watch_id           (found_id),
        .found_valid        (found_valid[lane]),
        .found_key          (found_key[25*lane +: 25]),
        .found_slot         (found_slot[10*lane +: 10]),
        .found_id           (found_id[9*lane +: 9]),
        .out_valid          (out_valid[lane]),
        .out_id             (out_id[9*lane +: 9]),
        .out_payload        (out_payload[40*lane +: 40]),
        .out_pop            (out_pop[lane])
      );
    end
  endgenerate

  // Rows that the bank pin registers hold or are about to hold
  reg [31:0] recent_row;
  reg [3:0]  recent_row_valid;

  // Decide every probe stage in lane order. A lower lane wins a bank, its
  // inserts claim their slots, and an equal key waits for the lowest lane
  // that holds it. A key that another lookup is resolving parks until that
  // lookup ends. A read of a row that its bank's pin register will hold
  // anyway follows that read without a macro access.
  reg     [1:0]       inserts_before;
  reg                 equal_found;
  reg                 equal_follows;
  reg                 equal_slot;
  reg                 share_ready;
  reg     [8:0]       share_id;
  reg                 slot_claimed;
  reg                 macro_busy;
  reg                 row_conflict;
  reg                 row_follow;
  reg     [1:0]       probe_bank;
  reg     [7:0]       probe_row;
  reg                 row_cached;
  reg     [9:0]       next_id;
  reg     [LANES-1:0] resolves;
  integer             probe;
  integer             lower;

  always @(*) begin
    inserts_before = 2'd0;
    act_resolve = {LANES{1'b0}};
    act_insert = {LANES{1'b0}};
    act_read = {LANES{1'b0}};
    act_fetch = {LANES{1'b0}};
    act_step = {LANES{1'b0}};
    act_drop = {LANES{1'b0}};
    act_drop_full = {LANES{1'b0}};
    act_park = {LANES{1'b0}};
    act_id = {9*LANES{1'b0}};
    resolves = {LANES{1'b0}};
    for (probe = 0; probe < LANES; probe = probe + 1) begin
      probe_bank = probe_slot[10*probe +: 2];
      probe_row = probe_slot[10*probe+2 +: 8];
      row_cached = recent_row_valid[probe_bank] & (recent_row[8*probe_bank +: 8] == probe_row);
      equal_found = 1'b0;
      equal_follows = 1'b0;
      equal_slot = 1'b0;
      share_ready = 1'b0;
      share_id = 9'd0;
      slot_claimed = 1'b0;
      macro_busy = 1'b0;
      row_conflict = 1'b0;
      row_follow = 1'b0;
      for (lower = 0; lower < probe; lower = lower + 1) begin
        if (~equal_found & probe_busy[lower] & (probe_key[25*lower +: 25] == probe_key[25*probe +: 25])) begin
          equal_found = 1'b1;
          share_ready = resolves[lower];
          share_id = act_id[9*lower +: 9];
          equal_slot = probe_slot[10*lower +: 10] == probe_slot[10*probe +: 10];
          equal_follows = act_read[lower] & equal_slot;
        end
        slot_claimed = slot_claimed | (act_insert[lower] & (probe_slot[10*lower +: 10] == probe_slot[10*probe +: 10]));
        if (probe_slot[10*lower +: 2] == probe_bank) begin
          macro_busy = macro_busy | act_insert[lower] | act_fetch[lower];
          row_conflict = row_conflict | (act_read[lower] & (probe_slot[10*lower+2 +: 8] != probe_row));
          row_follow = row_follow | (act_read[lower] & (probe_slot[10*lower+2 +: 8] == probe_row));
        end
      end
      next_id = {1'b0, id_counter} + {8'd0, inserts_before};
      if (probe_busy[probe]) begin
        if (probe_hit[probe]) begin
          act_resolve[probe] = probe_room[probe];
          act_id[9*probe +: 9] = probe_hit_id[9*probe +: 9];
        end else if (equal_found & share_ready) begin
          act_resolve[probe] = probe_room[probe];
          act_id[9*probe +: 9] = share_id;
        end else if ((equal_slot | in_flight[probe]) & park_room[probe] & probe_room[probe]) begin
          act_park[probe] = 1'b1;
        end else if (~equal_found | equal_follows) begin
          if (probe_exhausted[probe]) begin
            act_drop[probe] = 1'b1;
          end else if (probe_occupied[probe] | slot_claimed) begin
            act_drop[probe] = probe_final[probe];
            act_step[probe] = ~probe_final[probe];
          end else if (probe_known[probe] & ~probe_taken[probe]) begin
            if (next_id >= 10'd511) begin
              act_drop[probe] = 1'b1;
              act_drop_full[probe] = 1'b1;
            end else begin
              act_insert[probe] = ~macro_busy & (inserts_before != 2'd2) & probe_room[probe];
              act_id[9*probe +: 9] = next_id[8:0];
            end
          end else if (probe_known[probe]) begin
            act_read[probe] = ~row_conflict & (row_follow | row_cached | ~macro_busy) & probe_room[probe];
            act_fetch[probe] = ~row_conflict & ~row_follow & ~row_cached & ~macro_busy & probe_room[probe];
          end
        end
      end
      resolves[probe] = act_resolve[probe] | act_insert[probe];
      inserts_before = inserts_before + {1'b0, act_insert[probe]};
    end
  end

  // Note the row of every macro read. Each bank compares its own index
  // rather than taking an indexed part-select write, which Yosys turns into
  // a shift by a negative amount that Verilator evaluates wrongly.
  integer fetch_lane;
  integer row_bank;

  always @(posedge clk) begin
    if (rst | sector_clear) begin
      recent_row_valid <= 4'd0;
      recent_row <= 32'd0;
    end else begin
      for (fetch_lane = 0; fetch_lane < LANES; fetch_lane = fetch_lane + 1) begin
        for (row_bank = 0; row_bank < 4; row_bank = row_bank + 1) begin
          if (act_fetch[fetch_lane] && probe_slot[10*fetch_lane +: 2] == row_bank[1:0]) begin
            recent_row_valid[row_bank] <= 1'b1;
            recent_row[8*row_bank +: 8] <= probe_slot[10*fetch_lane+2 +: 8];
          end
        end
      end
    end
  end

  // Table adds: inserts first, then the rows read, two a cycle at most so
  // that every entry lives at least eight cycles
  integer candidate;

  always @(*) begin
    add_valid = 2'b00;
    add_key = 50'd0;
    add_slot = 20'd0;
    add_id = 18'd0;
    for (candidate = 0; candidate < LANES; candidate = candidate + 1) begin
      if (act_insert[candidate] & ~add_valid[1]) begin
        if (add_valid[0]) begin
          add_valid[1] = 1'b1;
          add_key[49:25] = probe_key[25*candidate +: 25];
          add_slot[19:10] = probe_slot[10*candidate +: 10];
          add_id[17:9] = act_id[9*candidate +: 9];
        end else begin
          add_valid[0] = 1'b1;
          add_key[24:0] = probe_key[25*candidate +: 25];
          add_slot[9:0] = probe_slot[10*candidate +: 10];
          add_id[8:0] = act_id[9*candidate +: 9];
        end
      end
    end
    for (candidate = 0; candidate < LANES; candidate = candidate + 1) begin
      if (found_valid[candidate] & ~add_valid[1]) begin
        if (add_valid[0]) begin
          add_valid[1] = 1'b1;
          add_key[49:25] = found_key[25*candidate +: 25];
          add_slot[19:10] = found_slot[10*candidate +: 10];
          add_id[17:9] = found_id[9*candidate +: 9];
        end else begin
          add_valid[0] = 1'b1;
          add_key[24:0] = found_key[25*candidate +: 25];
          add_slot[9:0] = found_slot[10*candidate +: 10];
          add_id[8:0] = found_id[9*candidate +: 9];
        end
      end
    end
  end

  // Hash banks
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : banks
      localparam [1:0] BANK_INDEX = bank;
      reg         request_write;
      reg         request_read;
      reg  [7:0]  request_row;
      reg  [33:0] request_word;
      reg         chip_enable;
      reg         write_enable;
      reg  [7:0]  row;
      reg  [33:0] word;
      reg         reading;
      reg  [33:0] pin_row;
      wire [33:0] read_word;
      wire        request_clk;
      wire        pin_clk;
      integer     source;

      // Pick the insert or the read for this bank
      always @(*) begin
        request_write = 1'b0;
        request_read = 1'b0;
        request_row = 8'd0;
        request_word = 34'd0;
        for (source = 0; source < LANES; source = source + 1) begin
          if (probe_slot[10*source +: 2] == BANK_INDEX) begin
            if (act_insert[source]) begin
              request_write = 1'b1;
              request_row = probe_slot[10*source+2 +: 8];
              request_word = {probe_key[25*source +: 25], act_id[9*source +: 9]};
            end
            if (act_fetch[source]) begin
              request_read = 1'b1;
              request_row = probe_slot[10*source+2 +: 8];
            end
          end
        end
      end

      clock_gate request_gate (
        .clk         (clk),
        .enable      (request_write | request_read | rst),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
      );

      always @(posedge request_clk) begin
        row <= request_row;
        word <= request_word;
      end

      always @(posedge clk) begin
        if (rst) begin
          chip_enable <= 1'b0;
          write_enable <= 1'b0;
          reading <= 1'b0;
        end else begin
          chip_enable <= request_write | request_read;
          write_enable <= request_write;
          reading <= chip_enable & ~write_enable;
        end
      end

      sram_256x34 macro (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (chip_enable),
        .we      (write_enable),
        .addr    (row),
        .wdata   (word),
        .rdata   (read_word)
      );

      // Register the row at the macro pins
      clock_gate pin_gate (
        .clk         (clk),
        .enable      (reading | rst),
        .test_enable (scan_en),
        .gated_clk   (pin_clk)
      );

      always @(posedge pin_clk) begin
        pin_row <= read_word;
      end

      assign bank_rows[34*bank +: 34] = pin_row;
    end
  endgenerate

  // Inserts reach the valid bits one cycle later
  integer insert_lane;
  reg     [1:0] insert_count;

  always @(*) begin
    insert_count = 2'd0;
    for (insert_lane = 0; insert_lane < LANES; insert_lane = insert_lane + 1) begin
      insert_count = insert_count + {1'b0, act_insert[insert_lane]};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      set_valid <= {LANES{1'b0}};
      set_slot <= {10*LANES{1'b0}};
    end else begin
      set_valid <= act_insert;
      set_slot <= probe_slot;
    end
  end

  // Coordinate records, even and odd IDs
  reg  [1:0]  record_write;
  reg  [15:0] record_addr;
  reg  [63:0] record_data;
  reg  [24:0] record_key;
  integer     record_lane;

  always @(*) begin
    record_write = 2'b00;
    record_addr = 16'd0;
    record_data = 64'd0;
    for (record_lane = 0; record_lane < LANES; record_lane = record_lane + 1) begin
      record_key = probe_key[25*record_lane +: 25];
      if (act_insert[record_lane]) begin
        if (act_id[9*record_lane]) begin
          record_write[1] = 1'b1;
          record_addr[15:8] = act_id[9*record_lane+1 +: 8];
          record_data[63:32] = {1'b1, 6'd0, record_key[4:0], record_key[14:5], record_key[24:15]};
        end else begin
          record_write[0] = 1'b1;
          record_addr[7:0] = act_id[9*record_lane+1 +: 8];
          record_data[31:0] = {1'b1, 6'd0, record_key[4:0], record_key[14:5], record_key[24:15]};
        end
      end
    end
  end

  wire record_clk;

  clock_gate record_gate (
    .clk         (clk),
    .enable      ((|record_write) | rst),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always @(posedge record_clk) begin
    coord_addr <= record_addr;
    coord_data <= record_data;
  end

  // Output link with a skid register
  reg  [LANES-1:0]    skid_valid;
  reg  [9*LANES-1:0]  skid_id;
  reg  [40*LANES-1:0] skid_payload;
  reg                 skid_end;
  reg                 skid_set;

  wire skid_full = (|skid_valid) | skid_end;
  wire link_full = (|point_valid) | point_end;
  wire link_open = ~skid_full;
  wire transfer = link_full & point_ready;

  assign out_pop = out_valid & {LANES{link_open}};

  wire end_now = sector_run & (&lane_finished) & link_open;
  wire push_word = link_open & ((|out_valid) | end_now);
  wire load_link = skid_full ? transfer : (push_word & (~link_full | transfer));
  wire load_skid = ~skid_full & push_word & link_full & ~transfer;

  wire [LANES-1:0]    word_valid = out_valid;
  wire [9*LANES-1:0]  word_id = out_id;
  wire [40*LANES-1:0] word_payload = out_payload;

  wire link_clk;
  wire skid_clk;

  clock_gate link_gate (
    .clk         (clk),
    .enable      (load_link | rst),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  clock_gate skid_gate (
    .clk         (clk),
    .enable      (load_skid | rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge link_clk) begin
    point_id <= skid_full ? skid_id : word_id;
    point_payload <= skid_full ? skid_payload : word_payload;
  end

  always @(posedge skid_clk) begin
    skid_id <= word_id;
    skid_payload <= word_payload;
  end

  always @(posedge clk) begin
    if (rst) begin
      point_valid <= {LANES{1'b0}};
      point_end <= 1'b0;
      point_set <= 1'b0;
      skid_valid <= {LANES{1'b0}};
      skid_end <= 1'b0;
      skid_set <= 1'b0;
    end else begin
      if (load_link) begin
        point_valid <= skid_full ? skid_valid : word_valid;
        point_end <= skid_full ? skid_end : end_now;
        point_set <= skid_full ? skid_set : set_id;
      end else if (transfer) begin
        point_valid <= {LANES{1'b0}};
        point_end <= 1'b0;
      end
      if (load_skid) begin
        skid_valid <= word_valid;
        skid_end <= end_now;
        skid_set <= set_id;
      end else if (skid_full & transfer) begin
        skid_valid <= {LANES{1'b0}};
        skid_end <= 1'b0;
      end
    end
  end

  // Sector sequence
  wire start_now = ~active & (|queue_waiting) & set_free[set_id];

  always @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      set_id <= 1'b0;
      clear_copies <= 9'd0;
      id_counter <= 9'd0;
      sector_start <= 1'b0;
      sector_start_set <= 1'b0;
      sector_end <= 1'b0;
      sector_end_set <= 1'b0;
      sector_end_voxels <= 10'd0;
      group_stop <= 1'b0;
      coord_write <= 2'b00;
      coord_set <= 1'b0;
      drop_probe <= {LANES{1'b0}};
      drop_full <= {LANES{1'b0}};
    end else begin
      clear_copies <= {9{start_now}};
      if (start_now) begin
        active <= 1'b1;
      end else if (end_now) begin
        active <= 1'b0;
        set_id <= ~set_id;
      end
      if (sector_clear) begin
        id_counter <= 9'd0;
      end else begin
        id_counter <= id_counter + {7'd0, insert_count};
      end
      sector_start <= start_now;
      sector_start_set <= set_id;
      sector_end <= end_now;
      sector_end_set <= set_id;
      sector_end_voxels <= {1'b0, id_counter};
      group_stop <= |stop_request;
      coord_write <= record_write;
      coord_set <= set_id;
      drop_probe <= act_drop & ~act_drop_full;
      drop_full <= act_drop_full;
    end
  end

endmodule
