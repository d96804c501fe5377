// Hash lookup lane
module hash_lane #(
  parameter LANES = 2
) (
  input  wire                clk,
  input  wire                rst,
  input  wire                scan_en,

  // Input queue
  input  wire                push,
  input  wire                push_point,
  input  wire                push_last,
  input  wire [24:0]         push_key,
  input  wire [39:0]         push_payload,
  output wire                stop_request,
  output wire                queue_waiting,

  // Sector control
  input  wire                sector_run,
  input  wire                sector_clear,
  output wire                lane_finished,

  // Recent-key table
  input  wire [17:0]         entry_valid,
  input  wire [449:0]        entry_key,
  input  wire [179:0]        entry_slot,
  input  wire [161:0]        entry_id,

  // Valid bits
  output wire [9:0]          lookup_slot,
  input  wire                lookup_bit,

  // Probe stage state
  output wire                probe_busy,
  output wire [24:0]         probe_key,
  output wire [9:0]          probe_slot,
  output wire                probe_hit,
  output wire [8:0]          probe_hit_id,
  output wire                probe_occupied,
  output wire                probe_known,
  output wire                probe_taken,
  output wire                probe_exhausted,
  output wire                probe_final,
  output wire                probe_room,
  output wire                park_room,
  output wire                probe_in_flight,
  output wire [2:0]          flight_valid,
  output wire [74:0]         flight_key,
  output wire [29:0]         flight_slot,

  // Every lane's reads, decided and in flight
  input  wire [LANES-1:0]    lanes_read,
  input  wire [25*LANES-1:0] lanes_probe_key,
  input  wire [10*LANES-1:0] lanes_probe_slot,
  input  wire [3*LANES-1:0]  lanes_flight_valid,
  input  wire [75*LANES-1:0] lanes_flight_key,
  input  wire [30*LANES-1:0] lanes_flight_slot,

  // Probe stage action
  input  wire                act_resolve,
  input  wire                act_insert,
  input  wire                act_read,
  input  wire                act_step,
  input  wire                act_drop,
  input  wire                act_park,
  input  wire [8:0]          act_id,

  // Bank rows at the macro pins, and the rows that every lane compares
  input  wire [135:0]        bank_rows,
  input  wire [LANES-1:0]    watch_valid,
  input  wire [25*LANES-1:0] watch_key,
  input  wire [9*LANES-1:0]  watch_id,
  output wire                found_valid,
  output wire [24:0]         found_key,
  output wire [9:0]          found_slot,
  output wire [8:0]          found_id,

  // Output queue
  output wire                out_valid,
  output wire [8:0]          out_id,
  output wire [39:0]         out_payload,
  input  wire                out_pop
);

  localparam QUEUE_DEPTH = 16;
  localparam STOP_ROOM = 5;
  localparam RETRY_DEPTH = 6;
  localparam PARK_DEPTH = 2;
  localparam OUT_BITS = 3;
  localparam OUT_DEPTH = 1 << OUT_BITS;

  // Input queue: {point, last, key, payload}
  wire [66:0] queue_head;
  wire [4:0]  queue_count;
  wire        queue_pop;

  lane_fifo #(
    .WIDTH      (67),
    .DEPTH      (QUEUE_DEPTH),
    .INDEX_BITS (4),
    .COUNT_BITS (5)
  ) input_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (push),
    .push_data ({push_point, push_last, push_key, push_payload}),
    .pop       (queue_pop),
    .head_data (queue_head),
    .count     (queue_count)
  );

  // Stop the groups while five more might not fit: the input buffer's group
  // register, three quantizer stages and the stop register itself. The pop of
  // this cycle is left out to keep the lane's decision off the stop path.
  wire [5:0] queue_level = {1'b0, queue_count} + {5'd0, push};

  assign stop_request = queue_level > (QUEUE_DEPTH - STOP_ROOM);
  assign queue_waiting = queue_count != 5'd0;

  wire        head_point = queue_head[66];
  wire        head_last = queue_head[65];
  wire [24:0] head_key = queue_head[64:40];
  wire [39:0] head_payload = queue_head[39:0];
  wire [9:0]  head_slot;

  hash_slot head_hash (
    .key  (head_key),
    .slot (head_slot)
  );

  // Retry queue: {key, slot, probes, payload}
  wire [78:0] retry_head;
  wire [2:0]  retry_count;
  wire        retry_push;
  wire [78:0] retry_data;
  wire        retry_pop;

  lane_fifo #(
    .WIDTH      (79),
    .DEPTH      (RETRY_DEPTH),
    .INDEX_BITS (3),
    .COUNT_BITS (3)
  ) retry_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (retry_push),
    .push_data (retry_data),
    .pop       (retry_pop),
    .head_data (retry_head),
    .count     (retry_count)
  );

  // Fetch stage registers
  reg        fetch_valid;
  reg [24:0] fetch_key;
  reg [9:0]  fetch_slot;
  reg [3:0]  fetch_probes;
  reg [39:0] fetch_payload;

  // Probe stage registers
  reg        probe_valid;
  reg [24:0] probe_key_q;
  reg [39:0] probe_payload;
  reg [9:0]  probe_slot_q;
  reg [3:0]  probe_probes;
  reg        probe_bit;
  reg        probe_bit_known;
  reg        probe_found;
  reg [8:0]  probe_found_id;
  reg        probe_claimed;
  reg        probe_flight;

  // Read stages
  reg        read_valid_1;
  reg        read_valid_2;
  reg        read_valid_3;
  reg [78:0] read_data_1;
  reg [78:0] read_data_2;
  reg [78:0] read_data_3;

  reg        lane_ended;

  wire [24:0] read_key;
  wire [9:0]  read_slot;
  wire [3:0]  read_probes;
  wire [39:0] read_payload;
  wire [33:0] read_row;
  wire        read_hit;

  // Compare the fetched key and slot with the whole table
  reg     [17:0] fetch_match;
  reg     [17:0] fetch_slot_match;
  reg     [8:0]  fetch_found_id;
  integer        entry;

  always @(*) begin
    fetch_found_id = 9'd0;
    for (entry = 0; entry < 18; entry = entry + 1) begin
      fetch_match[entry] = entry_valid[entry] & (entry_key[25*entry +: 25] == fetch_key);
      fetch_slot_match[entry] = entry_valid[entry] & (entry_slot[10*entry +: 10] == fetch_slot);
      if (fetch_match[entry]) begin
        fetch_found_id = fetch_found_id | entry_id[9*entry +: 9];
      end
    end
  end

  wire fetch_found = |fetch_match;
  wire fetch_occupied = |fetch_slot_match;

  // Compare the probe key and slot with the adds of the last cycle, and the
  // next slot with every entry for a step
  reg     [1:0]  staged_match;
  reg     [8:0]  staged_id;
  reg     [1:0]  staged_slot_match;
  reg     [17:0] next_slot_match;
  integer        stage;

  wire [9:0] probe_next_slot = probe_slot_q + 10'd1;

  always @(*) begin
    staged_id = 9'd0;
    for (stage = 0; stage < 2; stage = stage + 1) begin
      staged_match[stage] = entry_valid[16+stage] & (entry_key[25*(16+stage) +: 25] == probe_key_q);
      staged_slot_match[stage] = entry_valid[16+stage] & (entry_slot[10*(16+stage) +: 10] == probe_slot_q);
      if (staged_match[stage]) begin
        staged_id = staged_id | entry_id[9*(16+stage) +: 9];
      end
    end
    for (entry = 0; entry < 18; entry = entry + 1) begin
      next_slot_match[entry] = entry_valid[entry] & (entry_slot[10*entry +: 10] == probe_next_slot);
    end
  end

  wire probe_occupied_now = probe_claimed | (|staged_slot_match);

  // Reads of the same key and slot that will be in flight next cycle
  reg     fetch_flight_next;
  reg     probe_flight_next;
  integer other;
  integer depth;

  always @(*) begin
    fetch_flight_next = 1'b0;
    probe_flight_next = 1'b0;
    for (other = 0; other < LANES; other = other + 1) begin
      if (lanes_read[other] & (lanes_probe_key[25*other +: 25] == fetch_key) & (lanes_probe_slot[10*other +: 10] == fetch_slot)) begin
        fetch_flight_next = 1'b1;
      end
      if (lanes_read[other] & (lanes_probe_key[25*other +: 25] == probe_key_q) & (lanes_probe_slot[10*other +: 10] == probe_slot_q)) begin
        probe_flight_next = 1'b1;
      end
      for (depth = 0; depth < 2; depth = depth + 1) begin
        if (lanes_flight_valid[3*other + depth] & (lanes_flight_key[75*other + 25*depth +: 25] == fetch_key) &
            (lanes_flight_slot[30*other + 10*depth +: 10] == fetch_slot)) begin
          fetch_flight_next = 1'b1;
        end
        if (lanes_flight_valid[3*other + depth] & (lanes_flight_key[75*other + 25*depth +: 25] == probe_key_q) &
            (lanes_flight_slot[30*other + 10*depth +: 10] == probe_slot_q)) begin
          probe_flight_next = 1'b1;
        end
      end
    end
  end

  wire       probe_hit_now = probe_found | (|staged_match);
  wire [8:0] probe_hit_id_now = probe_found ? probe_found_id : staged_id;

  // Share the valid-bit lookup between the fetch and the probe stage. The
  // bits take an insert two cycles after it is decided, and every insert
  // since is in the table, whose slot matches the stages hold on to.
  wire lookup_for_probe = probe_valid & ~probe_bit_known;

  assign lookup_slot = lookup_for_probe ? probe_slot_q : fetch_slot;

  // Output queue space for the fetch and probe stages and every read in flight
  wire [1:0] read_count = {1'b0, read_valid_1} + {1'b0, read_valid_2} + {1'b0, read_valid_3};
  reg  [OUT_BITS:0] out_count;
  reg  [2:0]        park_count;
  reg               result_valid;
  wire              out_room = ({1'b0, out_count} + {{OUT_BITS{1'b0}}, read_count} + {{(OUT_BITS-2){1'b0}}, park_count} +
                                {{OUT_BITS{1'b0}}, 1'b0, result_valid} + {{OUT_BITS{1'b0}}, 2'd2}) <= OUT_DEPTH;

  assign probe_room = out_room;

  // Probe state for the arbiter
  assign probe_busy = probe_valid;
  assign probe_key = probe_key_q;
  assign probe_slot = probe_slot_q;
  assign probe_hit = probe_hit_now;
  assign probe_hit_id = probe_hit_id_now;
  assign probe_occupied = probe_occupied_now;
  assign probe_in_flight = probe_flight;
  assign probe_known = probe_bit_known;
  assign probe_taken = probe_bit;
  assign probe_exhausted = probe_probes[3];
  assign probe_final = probe_probes == 4'd7;

  // Stage movement. A fetched key found in the table leaves at once, and a
  // fetched slot that the table shows taken by another key moves on, so the
  // probe stage keeps to the lookups that need it.
  wire probe_leave = act_resolve | act_insert | act_read | act_drop | act_park;
  wire fetch_resolve = fetch_valid & fetch_found & out_room;
  wire fetch_step = fetch_valid & ~fetch_found & fetch_occupied & (fetch_probes < 4'd7);
  wire fetch_to_probe = fetch_valid & ~fetch_resolve & ~fetch_step & (~probe_valid | probe_leave);
  wire fetch_free = ~fetch_valid | fetch_to_probe | fetch_resolve;
  wire retry_waiting = retry_count != 3'd0;
  wire head_open = sector_run & ~lane_ended & queue_waiting;

  // A new point enters only while the points between the fetch stage and
  // the retry queue fit the retry queue, so a miss always finds room and a
  // read never waits for it.
  wire [3:0] loop_count = {3'd0, fetch_valid} + {3'd0, probe_valid} + {2'd0, read_count} + {1'b0, retry_count};
  wire       loop_room = (loop_count < RETRY_DEPTH) | ((loop_count == RETRY_DEPTH) & read_hit);

  assign retry_pop = fetch_free & retry_waiting;

  wire fetch_from_queue = fetch_free & ~retry_waiting & head_open & head_point & loop_room;
  wire marker_pop = head_open & ~head_point;
  wire fetch_load = retry_pop | fetch_from_queue;

  assign queue_pop = fetch_from_queue | marker_pop;

  // Fetch stage
  wire fetch_clk;

  clock_gate fetch_gate (
    .clk         (clk),
    .enable      (fetch_load | fetch_step | rst),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always @(posedge fetch_clk) begin
    if (fetch_step) begin
      fetch_slot <= fetch_slot + 10'd1;
      fetch_probes <= fetch_probes + 4'd1;
    end else if (retry_pop) begin
      fetch_key <= retry_head[78:54];
      fetch_slot <= retry_head[53:44];
      fetch_probes <= retry_head[43:40];
      fetch_payload <= retry_head[39:0];
    end else begin
      fetch_key <= head_key;
      fetch_slot <= head_slot;
      fetch_probes <= 4'd0;
      fetch_payload <= head_payload;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      lane_ended <= 1'b0;
    end else begin
      if (fetch_load) begin
        fetch_valid <= 1'b1;
      end else if (fetch_to_probe | fetch_resolve) begin
        fetch_valid <= 1'b0;
      end
      if (sector_clear) begin
        lane_ended <= 1'b0;
      end else if (queue_pop & head_last) begin
        lane_ended <= 1'b1;
      end
    end
  end

  // Probe stage
  wire probe_clk;

  clock_gate probe_gate (
    .clk         (clk),
    .enable      (fetch_to_probe | rst),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always @(posedge probe_clk) begin
    probe_key_q <= fetch_key;
    probe_payload <= fetch_payload;
  end

  always @(posedge clk) begin
    if (rst) begin
      probe_valid <= 1'b0;
      probe_slot_q <= 10'd0;
      probe_probes <= 4'd0;
      probe_bit <= 1'b0;
      probe_bit_known <= 1'b0;
      probe_found <= 1'b0;
      probe_found_id <= 9'd0;
      probe_claimed <= 1'b0;
      probe_flight <= 1'b0;
    end else if (fetch_to_probe) begin
      probe_valid <= 1'b1;
      probe_slot_q <= fetch_slot;
      probe_probes <= fetch_probes;
      probe_bit <= lookup_bit;
      probe_bit_known <= ~lookup_for_probe;
      probe_found <= fetch_found;
      probe_found_id <= fetch_found_id;
      probe_claimed <= fetch_occupied;
      probe_flight <= fetch_flight_next;
    end else if (probe_leave) begin
      probe_valid <= 1'b0;
    end else if (act_step) begin
      probe_slot_q <= probe_next_slot;
      probe_probes <= probe_probes + 4'd1;
      probe_bit_known <= 1'b0;
      probe_claimed <= |next_slot_match;
      probe_flight <= 1'b0;
    end else if (probe_valid) begin
      probe_found <= probe_hit_now;
      probe_found_id <= probe_hit_id_now;
      probe_claimed <= probe_occupied_now;
      probe_flight <= probe_flight_next;
      if (lookup_for_probe) begin
        probe_bit <= lookup_bit;
        probe_bit_known <= 1'b1;
      end
    end
  end

  // Read stages: request, macro access, pin register
  wire read_clk_1;
  wire read_clk_2;
  wire read_clk_3;

  clock_gate read_gate_1 (
    .clk         (clk),
    .enable      (act_read | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk_1)
  );

  clock_gate read_gate_2 (
    .clk         (clk),
    .enable      (read_valid_1 | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk_2)
  );

  clock_gate read_gate_3 (
    .clk         (clk),
    .enable      (read_valid_2 | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk_3)
  );

  always @(posedge read_clk_1) begin
    read_data_1 <= {probe_key_q, probe_slot_q, probe_probes, probe_payload};
  end

  always @(posedge read_clk_2) begin
    read_data_2 <= read_data_1;
  end

  always @(posedge read_clk_3) begin
    read_data_3 <= read_data_2;
  end

  always @(posedge clk) begin
    if (rst) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_valid_3 <= 1'b0;
    end else begin
      read_valid_1 <= act_read;
      read_valid_2 <= read_valid_1;
      read_valid_3 <= read_valid_2;
    end
  end

  // Compare the row read for the oldest stage
  assign read_key = read_data_3[78:54];
  assign read_slot = read_data_3[53:44];
  assign read_probes = read_data_3[43:40];
  assign read_payload = read_data_3[39:0];
  assign read_row = bank_rows[34*read_slot[1:0] +: 34];
  assign read_hit = read_valid_3 & (read_row[33:9] == read_key);

  // Every row read is a true entry for the table, whichever key it holds
  assign found_valid = read_valid_3;
  assign found_key = read_row[33:9];
  assign found_slot = read_slot;
  assign found_id = read_row[8:0];

  assign flight_valid = {read_valid_3, read_valid_2, read_valid_1};
  assign flight_key = {read_key, read_data_2[78:54], read_data_1[78:54]};
  assign flight_slot = {read_slot, read_data_2[53:44], read_data_1[53:44]};

  // Parking for points whose key another lookup is resolving. A parked point
  // takes the ID from a row compared in any lane or from the table's newest
  // adds. One that waits too long is probed again through the retry queue.
  reg  [PARK_DEPTH-1:0]    park_valid;
  wire [79*PARK_DEPTH-1:0] park_data;
  wire [PARK_DEPTH-1:0]    park_match;
  wire [9*PARK_DEPTH-1:0]  park_found_id;
  wire [PARK_DEPTH-1:0]    park_expired;
  wire                     read_miss = read_valid_3 & ~read_hit;
  reg  [PARK_DEPTH-1:0]    park_into;
  reg  [PARK_DEPTH-1:0]    park_resolve_one;
  reg  [PARK_DEPTH-1:0]    park_retry_one;
  reg  [48:0]              park_out;
  reg  [78:0]              park_leaving;
  integer                  place_index;

  // Pick a free place, one point to resolve and one to probe again
  always @(*) begin
    park_into = {PARK_DEPTH{1'b0}};
    park_resolve_one = {PARK_DEPTH{1'b0}};
    park_retry_one = {PARK_DEPTH{1'b0}};
    park_out = 49'd0;
    park_leaving = 79'd0;
    park_count = 3'd0;
    for (place_index = 0; place_index < PARK_DEPTH; place_index = place_index + 1) begin
      park_count = park_count + {2'd0, park_valid[place_index]};
      if (act_park & ~park_valid[place_index] & (park_into == {PARK_DEPTH{1'b0}})) begin
        park_into[place_index] = 1'b1;
      end
      if (park_match[place_index] & ~read_hit & (park_resolve_one == {PARK_DEPTH{1'b0}})) begin
        park_resolve_one[place_index] = 1'b1;
        park_out = {park_found_id[9*place_index +: 9], park_data[79*place_index +: 40]};
      end
      if (park_expired[place_index] & ~park_match[place_index] & ~read_miss & loop_room & (park_retry_one == {PARK_DEPTH{1'b0}})) begin
        park_retry_one[place_index] = 1'b1;
        park_leaving = park_data[79*place_index +: 79];
      end
    end
  end

  wire park_resolve = |park_resolve_one;
  wire park_retry = |park_retry_one;

  assign park_room = ~(&park_valid);

  genvar place;
  generate
    for (place = 0; place < PARK_DEPTH; place = place + 1) begin : parking
      reg  [78:0] data;
      reg  [4:0]  waited;
      reg         matched;
      reg  [8:0]  matched_id;
      wire        place_clk;
      integer     source;

      clock_gate gate (
        .clk         (clk),
        .enable      (park_into[place] | rst),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      always @(posedge place_clk) begin
        data <= {probe_key_q, probe_slot_q, probe_probes, probe_payload};
      end

      // Count to 31 cycles, after which the point probes again in case the
      // lookup it waits for ended in a drop
      always @(posedge clk) begin
        if (rst | park_into[place]) begin
          waited <= 5'd0;
        end else if (park_valid[place] & ~(&waited)) begin
          waited <= waited + 5'd1;
        end
      end

      // Watch the rows compared in every lane and the newest table adds
      always @(*) begin
        matched = 1'b0;
        matched_id = 9'd0;
        for (source = 0; source < LANES; source = source + 1) begin
          if (watch_valid[source] & (watch_key[25*source +: 25] == data[78:54])) begin
            matched = 1'b1;
            matched_id = watch_id[9*source +: 9];
          end
        end
        for (source = 16; source < 18; source = source + 1) begin
          if (entry_valid[source] & (entry_key[25*source +: 25] == data[78:54])) begin
            matched = 1'b1;
            matched_id = entry_id[9*source +: 9];
          end
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          park_valid[place] <= 1'b0;
        end else begin
          park_valid[place] <= park_into[place] | (park_valid[place] & ~park_resolve_one[place] & ~park_retry_one[place]);
        end
      end

      assign park_data[79*place +: 79] = data;
      assign park_match[place] = park_valid[place] & matched;
      assign park_found_id[9*place +: 9] = matched_id;
      assign park_expired[place] = park_valid[place] & (&waited);
    end
  endgenerate

  assign retry_push = read_miss | park_retry;
  assign retry_data = read_miss ? {read_key, read_slot + 10'd1, read_probes + 4'd1, read_payload} : park_leaving;

  // Register the probe stage's own result before the output queue
  reg [48:0] result_data;
  wire       result_clk;

  clock_gate result_gate (
    .clk         (clk),
    .enable      (act_resolve | act_insert | rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk) begin
    result_data <= {act_id, probe_payload};
  end

  always @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= act_resolve | act_insert;
    end
  end

  // Output queue, written by the fetch stage, the probe stage's result and
  // the read compare in that order
  wire                write_probe = result_valid;
  wire                write_found = read_hit | park_resolve;
  wire [1:0]          write_count = {1'b0, fetch_resolve} + {1'b0, write_probe} + {1'b0, write_found};
  reg  [OUT_BITS-1:0] out_write_index;
  reg  [OUT_BITS-1:0] out_read_index;
  wire [OUT_BITS-1:0] probe_index = out_write_index + {{(OUT_BITS-1){1'b0}}, fetch_resolve};
  wire [OUT_BITS-1:0] found_index = probe_index + {{(OUT_BITS-1){1'b0}}, write_probe};
  wire [49*OUT_DEPTH-1:0] out_stored;

  genvar slot;
  generate
    for (slot = 0; slot < OUT_DEPTH; slot = slot + 1) begin : out_slots
      localparam [OUT_BITS-1:0] SLOT_INDEX = slot;
      wire take_fetch = fetch_resolve & (out_write_index == SLOT_INDEX);
      wire take_probe = write_probe & (probe_index == SLOT_INDEX);
      wire take_found = write_found & (found_index == SLOT_INDEX);
      reg  [48:0] data;
      wire        slot_clk;

      clock_gate gate (
        .clk         (clk),
        .enable      (take_fetch | take_probe | take_found | rst),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        if (take_fetch) begin
          data <= {fetch_found_id, fetch_payload};
        end else if (take_probe) begin
          data <= result_data;
        end else if (read_hit) begin
          data <= {read_row[8:0], read_payload};
        end else begin
          data <= park_out;
        end
      end

      assign out_stored[49*slot +: 49] = data;
    end
  endgenerate

  wire [48:0] out_head = out_stored[49*out_read_index +: 49];

  assign out_valid = out_count != {(OUT_BITS+1){1'b0}};
  assign out_id = out_head[48:40];
  assign out_payload = out_head[39:0];

  always @(posedge clk) begin
    if (rst) begin
      out_write_index <= {OUT_BITS{1'b0}};
      out_read_index <= {OUT_BITS{1'b0}};
      out_count <= {(OUT_BITS+1){1'b0}};
    end else begin
      out_write_index <= out_write_index + {{(OUT_BITS-2){1'b0}}, write_count};
      if (out_pop) begin
        out_read_index <= out_read_index + 1'b1;
      end
      out_count <= out_count + {{(OUT_BITS-1){1'b0}}, write_count} - {{OUT_BITS{1'b0}}, out_pop};
    end
  end

  assign lane_finished = lane_ended & ~fetch_valid & ~probe_valid & (read_count == 2'd0) & ~retry_waiting & (park_valid == {PARK_DEPTH{1'b0}}) & ~result_valid & (out_count == {(OUT_BITS+1){1'b0}});

endmodule
