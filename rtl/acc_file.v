// Accumulator file
module acc_file #(
  parameter LANES = 2
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  scan_en,
  input  wire [2*LANES-1:0]    update_valid,
  input  wire [18*LANES-1:0]   update_id,
  input  wire [192*LANES-1:0]  update_record,
  input  wire                  update_end,
  input  wire                  update_set,
  output reg                   update_ready,
  input  wire                  sector_start,
  input  wire                  sector_start_set,
  output reg                   flushed,
  output reg                   flushed_set,
  input  wire                  read_valid,
  input  wire                  read_set,
  input  wire [8:0]            read_id,
  output reg  [95:0]           read_record
);

  localparam PORTS = 2 * LANES;
  localparam ENTRIES = 16;
  localparam SLOTS = 4;
  localparam FILLS = 4;

  // Build the prefix OR as a tree, since an increment maps to a ripple chain
  function [ENTRIES-1:0] lowest_entry;
    input [ENTRIES-1:0] mask;
    reg   [ENTRIES-1:0] below;
    integer span;
    begin
      below = {mask[ENTRIES-2:0], 1'b0};
      for (span = 1; span < ENTRIES; span = span * 2) begin
        below = below | (below << span);
      end
      lowest_entry = mask & ~below;
    end
  endfunction

  function [ENTRIES-1:0] next_entry;
    input [ENTRIES-1:0] mask;
    input [ENTRIES-1:0] after;
    begin
      next_entry = (|(mask & after)) ? lowest_entry(mask & after) : lowest_entry(mask);
    end
  endfunction

  function [FILLS-1:0] lowest_fill;
    input [FILLS-1:0] mask;
    begin
      lowest_fill = mask & (~mask + 1'b1);
    end
  endfunction

  function [3:0] entry_index;
    input [ENTRIES-1:0] one_hot;
    integer bit_index;
    begin
      entry_index = 4'd0;
      for (bit_index = 0; bit_index < ENTRIES; bit_index = bit_index + 1) begin
        if (one_hot[bit_index]) begin
          entry_index = entry_index | bit_index[3:0];
        end
      end
    end
  endfunction

  integer port;
  integer entry;
  integer slot;
  integer offset;

  // Entry tags and state
  reg  [ENTRIES-1:0]     entry_valid;
  reg  [ENTRIES-1:0]     fill_pending;
  // Write each entry's tag on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  reg  [ENTRIES-1:0]     tag_set;
  reg  [9*ENTRIES-1:0]   tag_id;
  /* verilator lint_on MULTIDRIVEN */
  wire [96*ENTRIES-1:0]  entry_data;
  reg  [1:0]             flushing;

  reg  [ENTRIES-1:0]     entry_parity;
  reg  [ENTRIES-1:0]     entry_leaving;

  always @* begin
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
      entry_parity[entry] = tag_id[9*entry];
      entry_leaving[entry] = entry_valid[entry] & flushing[tag_set[entry]];
    end
  end

  // Input buffer of two words
  reg                    head_valid;
  reg  [PORTS-1:0]       head_pending;
  reg                    head_end;
  reg                    head_set;
  reg  [9*PORTS-1:0]     head_id;
  reg  [96*PORTS-1:0]    head_record;
  reg                    spare_valid;
  reg  [PORTS-1:0]       spare_update;
  reg                    spare_end;
  reg                    spare_set;
  reg  [9*PORTS-1:0]     spare_id;
  reg  [96*PORTS-1:0]    spare_record;
  wire                   head_done;

  wire take = update_ready & ((|update_valid) | update_end);
  wire head_free = ~head_valid | head_done;
  wire head_load = head_free & (spare_valid | take);
  wire spare_load = take & (spare_valid | ~head_free);
  wire spare_valid_next = head_free ? (spare_valid & take) : (spare_valid | take);

  // Match the head word against the tags
  wire                   head_updates = head_valid & ~head_end;
  reg  [PORTS*ENTRIES-1:0] hit;
  reg  [PORTS-1:0]       port_hit;

  always @* begin
    for (port = 0; port < PORTS; port = port + 1) begin
      for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
        hit[ENTRIES*port+entry] = head_updates & head_pending[port] & entry_valid[entry] &
                                  (tag_set[entry] == head_set) & (tag_id[9*entry +: 9] == head_id[9*port +: 9]);
      end
      port_hit[port] = |hit[ENTRIES*port +: ENTRIES];
    end
  end

  wire [PORTS-1:0] port_miss = {PORTS{head_updates}} & head_pending & ~port_hit;

  // Allocate the miss found in the previous cycle to a candidate of the other parity
  reg                    miss_valid;
  reg  [PORTS-1:0]       miss_port;
  reg  [8:0]             miss_id;
  reg  [ENTRIES-1:0]     candidate_even;
  reg  [ENTRIES-1:0]     candidate_odd;
  reg                    candidate_valid;
  reg  [SLOTS-1:0]       buffer_valid;
  reg  [1:0]             buffer_tail;

  wire [ENTRIES-1:0] victim = miss_id[0] ? candidate_odd : candidate_even;
  wire victim_occupied = |(victim & entry_valid);
  wire slot_free = ~buffer_valid[buffer_tail];
  wire allocate = miss_valid & candidate_valid & (~victim_occupied | slot_free);

  wire [PORTS-1:0] miss_rest = port_miss & ~(miss_port & {PORTS{allocate}});
  wire [PORTS-1:0] miss_first = miss_rest & (~miss_rest + 1'b1);
  wire [PORTS-1:0] port_done = port_hit | (miss_port & {PORTS{allocate}});

  assign head_done = head_valid & (head_end | ~(|miss_rest));

  reg  [8:0]             miss_first_id;

  always @* begin
    miss_first_id = 9'd0;
    for (port = 0; port < PORTS; port = port + 1) begin
      miss_first_id = miss_first_id | ({9{miss_first[port]}} & head_id[9*port +: 9]);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= |miss_rest;
    end
    miss_port <= miss_first;
    miss_id <= miss_first_id;
  end

  // Keep the input buffer
  wire head_clk;
  wire spare_clk;

  clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate spare_gate (
    .clk         (clk),
    .enable      (spare_load | rst),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always @(posedge head_clk) begin
    head_end <= spare_valid ? spare_end : update_end;
    head_set <= spare_valid ? spare_set : update_set;
    head_id <= spare_valid ? spare_id : update_id;
    head_record <= spare_valid ? spare_record : update_record;
  end

  always @(posedge spare_clk) begin
    spare_update <= update_valid;
    spare_end <= update_end;
    spare_set <= update_set;
    spare_id <= update_id;
    spare_record <= update_record;
  end

  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_pending <= {PORTS{1'b0}};
      spare_valid <= 1'b0;
      update_ready <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~head_done);
      head_pending <= (head_pending & ~port_done) | ({PORTS{head_load}} & (spare_valid ? spare_update : update_valid));
      spare_valid <= spare_valid_next;
      update_ready <= ~spare_valid_next;
    end
  end

  // Register one-hot selects for the accumulate, duplicated for each half of the record
  reg  [PORTS*ENTRIES-1:0] write_request;

  always @* begin
    for (port = 0; port < PORTS; port = port + 1) begin
      for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
        write_request[ENTRIES*port+entry] = hit[ENTRIES*port+entry] | (allocate & miss_port[port] & victim[entry]);
      end
    end
  end

  reg  [ENTRIES-1:0]     write_any;

  always @* begin
    write_any = {ENTRIES{1'b0}};
    for (port = 0; port < PORTS; port = port + 1) begin
      write_any = write_any | write_request[ENTRIES*port +: ENTRIES];
    end
  end

  (* keep *) reg [PORTS*ENTRIES-1:0] read_select_low;
  (* keep *) reg [PORTS*ENTRIES-1:0] read_select_high;
  (* keep *) reg [PORTS*ENTRIES-1:0] write_select_low;
  (* keep *) reg [PORTS*ENTRIES-1:0] write_select_high;
  (* keep *) reg [ENTRIES-1:0]       update_write;
  (* keep *) reg [ENTRIES-1:0]       update_write_gate;

  always @(posedge clk) begin
    if (rst) begin
      read_select_low <= {PORTS*ENTRIES{1'b0}};
      read_select_high <= {PORTS*ENTRIES{1'b0}};
      write_select_low <= {PORTS*ENTRIES{1'b0}};
      write_select_high <= {PORTS*ENTRIES{1'b0}};
      update_write <= {ENTRIES{1'b0}};
      update_write_gate <= {ENTRIES{1'b0}};
    end else begin
      read_select_low <= hit;
      read_select_high <= hit;
      write_select_low <= write_request;
      write_select_high <= write_request;
      update_write <= write_any;
      update_write_gate <= write_any;
    end
  end

  reg  [96*PORTS-1:0]    accumulate_record;
  wire                   accumulate_clk;

  clock_gate accumulate_gate (
    .clk         (clk),
    .enable      (head_updates | rst),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always @(posedge accumulate_clk) begin
    accumulate_record <= head_record;
  end

  // Choose the next candidates from registered state only, searching from the entry after the last victim
  function [ENTRIES-1:0] entries_after;
    input [ENTRIES-2:0] one_hot;
    integer span;
    begin
      entries_after = {one_hot, 1'b0};
      for (span = 1; span < ENTRIES; span = span * 2) begin
        entries_after = entries_after | (entries_after << span);
      end
    end
  endfunction

  // A victim in the last entry leaves no entry after it
  reg  [ENTRIES-1:0]     after_victim;
  wire [ENTRIES-1:0]     after_even = entries_after(candidate_even[ENTRIES-2:0]);
  wire [ENTRIES-1:0]     after_odd = entries_after(candidate_odd[ENTRIES-2:0]);

  // Skip the current candidates, since one of them may be taken in this cycle
  wire [ENTRIES-1:0] eligible = ~fill_pending & ~update_write & ~candidate_even & ~candidate_odd;
  wire [ENTRIES-1:0] free_entries = eligible & ~entry_valid;
  wire [ENTRIES-1:0] prefer_even = eligible & entry_valid & (entry_parity | entry_leaving);
  wire [ENTRIES-1:0] prefer_odd = eligible & entry_valid & (~entry_parity | entry_leaving);

  wire [ENTRIES-1:0] pick_free = next_entry(free_entries, after_victim);
  wire [ENTRIES-1:0] pick_even = next_entry(prefer_even, after_victim);
  wire [ENTRIES-1:0] pick_odd = next_entry(prefer_odd, after_victim);
  wire [ENTRIES-1:0] pick_any = next_entry(eligible, after_victim);

  always @(posedge clk) begin
    if (rst) begin
      candidate_even <= {ENTRIES{1'b0}};
      candidate_odd <= {ENTRIES{1'b0}};
      candidate_valid <= 1'b0;
      after_victim <= {ENTRIES{1'b0}};
    end else begin
      candidate_even <= (|free_entries) ? pick_free : (|prefer_even) ? pick_even : pick_any;
      candidate_odd <= (|free_entries) ? pick_free : (|prefer_odd) ? pick_odd : pick_any;
      candidate_valid <= |eligible;
      if (allocate) begin
        after_victim <= miss_id[0] ? after_odd : after_even;
      end
    end
  end

  // Evict a closing set's entries while no allocation needs the evict port, choosing each a cycle ahead
  reg  [ENTRIES-1:0]     flush_victim;
  wire [ENTRIES-1:0]     flush_mask = entry_leaving & ~fill_pending & ~update_write;
  wire flush_evict = ~allocate & (|(flush_victim & entry_leaving & ~fill_pending)) & slot_free;

  always @(posedge clk) begin
    if (rst) begin
      flush_victim <= {ENTRIES{1'b0}};
    end else begin
      flush_victim <= lowest_entry(flush_mask & ~flush_victim);
    end
  end

  wire evict = (allocate & victim_occupied) | flush_evict;
  wire [ENTRIES-1:0] evict_entry = allocate ? victim : flush_victim;

  reg                    victim_tag_set;
  reg  [8:0]             victim_tag_id;
  reg                    flush_tag_set;
  reg  [8:0]             flush_tag_id;

  always @* begin
    victim_tag_set = 1'b0;
    victim_tag_id = 9'd0;
    flush_tag_set = 1'b0;
    flush_tag_id = 9'd0;
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
      victim_tag_set = victim_tag_set | (victim[entry] & tag_set[entry]);
      victim_tag_id = victim_tag_id | ({9{victim[entry]}} & tag_id[9*entry +: 9]);
      flush_tag_set = flush_tag_set | (flush_victim[entry] & tag_set[entry]);
      flush_tag_id = flush_tag_id | ({9{flush_victim[entry]}} & tag_id[9*entry +: 9]);
    end
  end

  wire       evict_tag_set = allocate ? victim_tag_set : flush_tag_set;
  wire [8:0] evict_tag_id = allocate ? victim_tag_id : flush_tag_id;

  reg                    evict_read;
  reg  [ENTRIES-1:0]     evict_select;
  reg  [1:0]             evict_slot;

  always @(posedge clk) begin
    if (rst) begin
      evict_read <= 1'b0;
    end else begin
      evict_read <= evict;
    end
    evict_select <= evict_entry;
    evict_slot <= buffer_tail;
  end

  // Fill requests, one for every allocation
  wire                   fill_issue_done;
  reg                    fill_issue_valid;
  /* verilator lint_off MULTIDRIVEN */
  reg  [4*ENTRIES-1:0]   request_entry;
  /* verilator lint_on MULTIDRIVEN */
  reg  [4:0]             request_head;
  reg  [4:0]             request_tail;

  wire request_waiting = request_head != request_tail;
  wire request_pop = request_waiting & (~fill_issue_valid | fill_issue_done);
  wire [3:0] request_index = request_entry[4*request_head[3:0] +: 4];

  always @(posedge clk) begin
    if (rst) begin
      request_head <= 5'd0;
      request_tail <= 5'd0;
    end else begin
      if (allocate) begin
        request_tail <= request_tail + 5'd1;
      end
      if (request_pop) begin
        request_head <= request_head + 5'd1;
      end
    end
  end

  // Clock the request queue in four groups of four slots, each only while a miss waits to be queued
  // into it. As for the tags, the gate opens on the registered miss alone and the load waits for the
  // allocation.
  genvar request_group;
  generate
    for (request_group = 0; request_group < 4; request_group = request_group + 1) begin : request_quarter
      wire    quarter_clk;
      integer slot_index;

      clock_gate gate (
        .clk         (clk),
        .enable      (miss_valid & (request_tail[3:2] == request_group)),
        .test_enable (scan_en),
        .gated_clk   (quarter_clk)
      );

      // Decode the tail into a write enable per slot. Yosys turns an indexed
      // part-select write into a shift by a negative amount, which Verilator
      // evaluates wrongly in the mutants check.
      always @(posedge quarter_clk) begin
        for (slot_index = 4 * request_group; slot_index < 4 * request_group + 4; slot_index = slot_index + 1) begin
          if (allocate && request_tail[3:0] == slot_index[3:0]) begin
            request_entry[4*slot_index +: 4] <= entry_index(victim);
          end
        end
      end
    end
  endgenerate

  // Look up the fill source of the oldest request
  reg  [3:0]             fill_issue_entry;
  reg                    fill_issue_set;
  reg  [8:0]             fill_issue_id;

  always @(posedge clk) begin
    if (rst) begin
      fill_issue_valid <= 1'b0;
    end else if (~fill_issue_valid | fill_issue_done) begin
      fill_issue_valid <= request_waiting;
    end
    if (request_pop) begin
      fill_issue_entry <= request_index;
      fill_issue_set <= tag_set[request_index];
      fill_issue_id <= tag_id[9*request_index +: 9];
    end
  end

  wire [1:0] fill_issue_sram = {fill_issue_set, fill_issue_id[0]};

  // Split the flags into groups, each written on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  reg  [1023:0]          written;
  /* verilator lint_on MULTIDRIVEN */
  /* verilator lint_off MULTIDRIVEN */
  reg  [SLOTS-1:0]       buffer_set;
  reg  [9*SLOTS-1:0]     buffer_id;
  /* verilator lint_on MULTIDRIVEN */
  reg                    write_valid;
  reg  [1:0]             write_slot;

  // Take the newest buffered record, else the SRAM if the voxel was written back
  reg  [SLOTS-1:0]       buffer_match;
  reg  [1:0]             buffer_newest;
  reg  [1:0]             probe_slot;

  always @* begin
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      buffer_match[slot] = buffer_valid[slot] & (buffer_set[slot] == fill_issue_set) &
                           (buffer_id[9*slot +: 9] == fill_issue_id);
    end
    buffer_newest = 2'd0;
    for (offset = SLOTS; offset >= 1; offset = offset - 1) begin
      probe_slot = buffer_tail - offset[1:0];
      if (buffer_match[probe_slot]) begin
        buffer_newest = probe_slot;
      end
    end
  end

  wire buffer_found = |buffer_match;

  // A slot whose write is issued now is reused two cycles later at the earliest, so its copy next cycle is safe
  wire source_buffer = buffer_found;
  wire source_sram = ~buffer_found & written[{fill_issue_set, fill_issue_id}];

  reg  [FILLS-1:0]       fill_busy;
  reg  [FILLS-1:0]       fill_ready;
  /* verilator lint_off MULTIDRIVEN */
  reg  [ENTRIES*FILLS-1:0] fill_target;
  /* verilator lint_on MULTIDRIVEN */

  // Every request takes a fill slot, so the issue does not wait for the source lookup
  wire [FILLS-1:0] fill_free = lowest_fill(~fill_busy);
  wire fill_reserve = fill_issue_valid & (|fill_free);

  assign fill_issue_done = fill_reserve;

  // Copy a buffered record, or read the record SRAM
  reg                    drop_valid;
  reg  [3:0]             drop_entry;
  reg                    copy_valid;
  reg  [1:0]             copy_slot;
  reg  [FILLS-1:0]       copy_fill;
  reg                    fetch_valid;
  reg  [1:0]             fetch_sram;
  reg  [7:0]             fetch_address;
  reg  [FILLS-1:0]       fetch_fill;
  reg                    arrive_valid;
  reg  [1:0]             arrive_sram;
  reg  [FILLS-1:0]       arrive_fill;
  reg                    capture_valid;
  reg  [1:0]             capture_sram;
  reg  [FILLS-1:0]       capture_fill;

  always @(posedge clk) begin
    if (rst) begin
      drop_valid <= 1'b0;
      copy_valid <= 1'b0;
      fetch_valid <= 1'b0;
      arrive_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      drop_valid <= fill_reserve & ~source_buffer & ~source_sram;
      copy_valid <= fill_reserve & source_buffer;
      fetch_valid <= fill_reserve & source_sram;
      arrive_valid <= fetch_valid;
      capture_valid <= arrive_valid;
    end
    drop_entry <= fill_issue_entry;
    copy_slot <= buffer_newest;
    copy_fill <= fill_free;
    fetch_sram <= fill_issue_sram;
    fetch_address <= fill_issue_id[8:1];
    fetch_fill <= fill_free;
    arrive_sram <= fetch_sram;
    arrive_fill <= fetch_fill;
    capture_sram <= arrive_sram;
    capture_fill <= arrive_fill;
  end

  // Fill data slots
  wire [96*SLOTS-1:0]    buffer_data;
  wire [96*4-1:0]        pin_data;
  wire [96*FILLS-1:0]    fill_data;
  wire [95:0]            copy_record = buffer_data[96*copy_slot +: 96];
  wire [95:0]            capture_record = pin_data[96*capture_sram +: 96];
  wire [FILLS-1:0]       fill_from_copy = copy_fill & {FILLS{copy_valid}};
  wire [FILLS-1:0]       fill_from_capture = capture_fill & {FILLS{capture_valid}};

  genvar fill;
  generate
    for (fill = 0; fill < FILLS; fill = fill + 1) begin : fill_slot
      reg  [95:0] record;
      wire        record_clk;

      clock_gate gate (
        .clk         (clk),
        .enable      (fill_from_copy[fill] | fill_from_capture[fill] | rst),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
      );

      always @(posedge record_clk) begin
        record <= fill_from_copy[fill] ? copy_record : capture_record;
      end

      assign fill_data[96*fill +: 96] = record;
    end
  endgenerate

  // Merge a ready fill unless an update writes its entry in the same cycle
  reg                    merge_valid;
  reg  [FILLS-1:0]       merge_slot;
  (* keep *) reg [ENTRIES-1:0] fill_select_low;
  (* keep *) reg [ENTRIES-1:0] fill_select_high;
  (* keep *) reg [ENTRIES-1:0] fill_select_gate;
  (* keep *) reg [ENTRIES-1:0] fill_select;

  wire merge_done = merge_valid & ~(|(fill_select & update_write));
  wire [FILLS-1:0] merge_finished = merge_slot & {FILLS{merge_done}};
  wire [FILLS-1:0] merge_candidates = fill_ready & ~merge_finished;
  wire [FILLS-1:0] merge_others = merge_candidates & ~merge_slot;
  wire [FILLS-1:0] merge_pick = (|merge_others) ? lowest_fill(merge_others) : lowest_fill(merge_candidates);

  reg  [ENTRIES-1:0]     merge_target;

  always @* begin
    merge_target = {ENTRIES{1'b0}};
    for (slot = 0; slot < FILLS; slot = slot + 1) begin
      merge_target = merge_target | ({ENTRIES{merge_pick[slot]}} & fill_target[ENTRIES*slot +: ENTRIES]);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
      merge_slot <= {FILLS{1'b0}};
      fill_select_low <= {ENTRIES{1'b0}};
      fill_select_high <= {ENTRIES{1'b0}};
      fill_select_gate <= {ENTRIES{1'b0}};
      fill_select <= {ENTRIES{1'b0}};
    end else begin
      merge_valid <= |merge_candidates;
      merge_slot <= merge_pick;
      fill_select_low <= merge_target;
      fill_select_high <= merge_target;
      fill_select_gate <= merge_target;
      fill_select <= merge_target;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      fill_busy <= {FILLS{1'b0}};
      fill_ready <= {FILLS{1'b0}};
    end else begin
      fill_busy <= (fill_busy | (fill_free & {FILLS{fill_reserve}})) & ~merge_finished & ~(copy_fill & {FILLS{drop_valid}});
      fill_ready <= (fill_ready | fill_from_copy | fill_from_capture) & ~merge_finished;
    end
  end

  // Clock each fill slot's target only when the slot is reserved
  genvar target_slot;
  generate
    for (target_slot = 0; target_slot < FILLS; target_slot = target_slot + 1) begin : fill_target_slot
      wire target_clk;

      clock_gate gate (
        .clk         (clk),
        .enable      (fill_reserve & fill_free[target_slot]),
        .test_enable (scan_en),
        .gated_clk   (target_clk)
      );

      always @(posedge target_clk) begin
        fill_target[ENTRIES*target_slot +: ENTRIES] <= {{(ENTRIES-1){1'b0}}, 1'b1} << fill_issue_entry;
      end
    end
  endgenerate

  // Accumulate, a read select, a saturating add or maximum and a write select in one cycle
  reg  [96*PORTS-1:0]    read_data;
  reg  [95:0]            fill_read;
  wire [96*PORTS-1:0]    port_sum;
  wire [95:0]            fill_sum;
  reg  [95:0]            fill_record;

  always @* begin
    read_data = {96*PORTS{1'b0}};
    fill_read = 96'd0;
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
      for (port = 0; port < PORTS; port = port + 1) begin
        read_data[96*port +: 48] = read_data[96*port +: 48] |
                                   ({48{read_select_low[ENTRIES*port+entry]}} & entry_data[96*entry +: 48]);
        read_data[96*port+48 +: 48] = read_data[96*port+48 +: 48] |
                                      ({48{read_select_high[ENTRIES*port+entry]}} & entry_data[96*entry+48 +: 48]);
      end
      fill_read[47:0] = fill_read[47:0] | ({48{fill_select_low[entry]}} & entry_data[96*entry +: 48]);
      fill_read[95:48] = fill_read[95:48] | ({48{fill_select_high[entry]}} & entry_data[96*entry+48 +: 48]);
    end
  end

  always @* begin
    fill_record = 96'd0;
    for (slot = 0; slot < FILLS; slot = slot + 1) begin
      fill_record = fill_record | ({96{merge_slot[slot]}} & fill_data[96*slot +: 96]);
    end
  end

  genvar lane;
  generate
    for (lane = 0; lane < PORTS; lane = lane + 1) begin : port_add
      record_merge add (
        .left   (read_data[96*lane +: 96]),
        .right  (accumulate_record[96*lane +: 96]),
        .merged (port_sum[96*lane +: 96])
      );
    end
  endgenerate

  record_merge fill_add (
    .left   (fill_read),
    .right  (fill_record),
    .merged (fill_sum)
  );

  // The entry's own flops hold last cycle's result, so a back-to-back update needs no forward path
  wire [ENTRIES-1:0] fill_write_low = fill_select_low & ~update_write;
  wire [ENTRIES-1:0] fill_write_high = fill_select_high & ~update_write;

  genvar item;
  generate
    for (item = 0; item < ENTRIES; item = item + 1) begin : file_entry
      reg  [95:0] data;
      reg  [95:0] data_next;
      wire        data_clk;
      integer     source;

      always @* begin
        data_next[47:0] = {48{fill_write_low[item]}} & fill_sum[47:0];
        data_next[95:48] = {48{fill_write_high[item]}} & fill_sum[95:48];
        for (source = 0; source < PORTS; source = source + 1) begin
          data_next[47:0] = data_next[47:0] | ({48{write_select_low[ENTRIES*source+item]}} & port_sum[96*source +: 48]);
          data_next[95:48] = data_next[95:48] | ({48{write_select_high[ENTRIES*source+item]}} & port_sum[96*source+48 +: 48]);
        end
      end

      clock_gate gate (
        .clk         (clk),
        .enable      (update_write_gate[item] | fill_select_gate[item] | rst),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always @(posedge data_clk) begin
        data <= data_next;
      end

      assign entry_data[96*item +: 96] = data;
    end
  endgenerate

  // Update tags and entry state
  always @(posedge clk) begin
    if (rst) begin
      entry_valid <= {ENTRIES{1'b0}};
      fill_pending <= {ENTRIES{1'b0}};
    end else begin
      for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
        if (allocate && victim[entry]) begin
          entry_valid[entry] <= 1'b1;
        end else if (flush_evict && flush_victim[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
        if (allocate && victim[entry]) begin
          fill_pending[entry] <= 1'b1;
        end else if ((merge_done && fill_select[entry]) || (drop_valid && drop_entry == entry[3:0])) begin
          fill_pending[entry] <= 1'b0;
        end
      end
    end
  end

  // Clock each entry's tag only while a miss has chosen the entry as its victim. The gate opens on the
  // registered miss and candidate alone, because the whole allocate condition arrives too late for a
  // gate above the tag registers, and the load itself still waits for the allocation. Tags take no
  // reset, since entry_valid covers them.
  genvar tag_entry;
  generate
    for (tag_entry = 0; tag_entry < ENTRIES; tag_entry = tag_entry + 1) begin : entry_tag
      wire tag_clk;

      clock_gate gate (
        .clk         (clk),
        .enable      (miss_valid & victim[tag_entry]),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
      );

      always @(posedge tag_clk) begin
        if (allocate) begin
          tag_set[tag_entry] <= head_set;
          tag_id[9*tag_entry +: 9] <= miss_id;
        end
      end
    end
  endgenerate

  // Write-back buffer, written to the SRAMs in order
  reg  [SLOTS-1:0]       buffer_ready;
  reg  [1:0]             buffer_head;
  reg  [1:0]             write_sram;
  reg  [8:0]             write_id;

  wire [1:0] head_sram = {buffer_set[buffer_head], buffer_id[9*buffer_head]};
  wire drain = buffer_valid[buffer_head] & buffer_ready[buffer_head] &
               ~(fill_issue_valid & (fill_issue_sram == head_sram));

  always @(posedge clk) begin
    if (rst) begin
      buffer_valid <= {SLOTS{1'b0}};
      buffer_ready <= {SLOTS{1'b0}};
      buffer_head <= 2'd0;
      buffer_tail <= 2'd0;
      write_valid <= 1'b0;
    end else begin
      for (slot = 0; slot < SLOTS; slot = slot + 1) begin
        if (evict && buffer_tail == slot[1:0]) begin
          buffer_valid[slot] <= 1'b1;
          buffer_ready[slot] <= 1'b0;
        end else if (write_valid && write_slot == slot[1:0]) begin
          buffer_valid[slot] <= 1'b0;
        end
        if (evict_read && evict_slot == slot[1:0]) begin
          buffer_ready[slot] <= 1'b1;
        end
      end
      if (evict) begin
        buffer_tail <= buffer_tail + 2'd1;
      end
      if (drain) begin
        buffer_head <= buffer_head + 2'd1;
      end
      write_valid <= drain;
    end
    write_slot <= buffer_head;
    write_sram <= head_sram;
    write_id <= buffer_id[9*buffer_head +: 9];
  end

  // Clock each buffer slot's tag only when a record is evicted into it
  genvar tag_slot;
  generate
    for (tag_slot = 0; tag_slot < SLOTS; tag_slot = tag_slot + 1) begin : buffer_tag
      wire tag_clk;

      clock_gate gate (
        .clk         (clk),
        .enable      (evict & (buffer_tail == tag_slot)),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
      );

      always @(posedge tag_clk) begin
        buffer_set[tag_slot] <= evict_tag_set;
        buffer_id[9*tag_slot +: 9] <= evict_tag_id;
      end
    end
  endgenerate

  reg  [95:0]            evict_data;

  always @* begin
    evict_data = 96'd0;
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
      evict_data = evict_data | ({96{evict_select[entry]}} & entry_data[96*entry +: 96]);
    end
  end

  genvar buffer;
  generate
    for (buffer = 0; buffer < SLOTS; buffer = buffer + 1) begin : buffer_slot
      reg  [95:0] record;
      wire        record_clk;
      wire        load = evict_read & (evict_slot == buffer);

      clock_gate gate (
        .clk         (clk),
        .enable      (load | rst),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
      );

      always @(posedge record_clk) begin
        record <= evict_data;
      end

      assign buffer_data[96*buffer +: 96] = record;
    end
  endgenerate

  // Written-back flags, set when the write is issued and cleared when a sector takes the set
  wire [1:0]    flag_clear = {rst | (sector_start & sector_start_set), rst | (sector_start & ~sector_start_set)};
  reg  [1023:0] flag_set;
  reg  [31:0]   flag_group_set;
  integer       flag;

  always @* begin
    for (flag = 0; flag < 1024; flag = flag + 1) begin
      flag_set[flag] = write_valid & ({write_sram[1], write_id} == flag[9:0]);
    end
  end

  // Decode the group of 32 flags from the upper bits of the write alone, to keep the enables short
  always @* begin
    for (flag = 0; flag < 32; flag = flag + 1) begin
      flag_group_set[flag] = write_valid & ({write_sram[1], write_id[8:5]} == flag[4:0]);
    end
  end

  // Clock each group only for a write into it or its set's clear, which carries the reset.
  // Groups 0 to 15 hold set 0 and groups 16 to 31 set 1.
  genvar flag_group;
  generate
    for (flag_group = 0; flag_group < 32; flag_group = flag_group + 1) begin : written_group
      wire group_clk;

      clock_gate gate (
        .clk         (clk),
        .enable      (flag_group_set[flag_group] | flag_clear[flag_group / 16]),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always @(posedge group_clk) begin
        written[32*flag_group +: 32] <= (written[32*flag_group +: 32] | flag_set[32*flag_group +: 32]) &
                                        {32{~flag_clear[flag_group / 16]}};
      end
    end
  endgenerate

  // Record SRAMs, set s even IDs at 2s and odd IDs at 2s+1
  wire [95:0] write_record = buffer_data[96*write_slot +: 96];
  wire [1:0]  encoder_sram = {read_set, read_id[0]};
  reg  [3:0]  pin_load;
  reg  [3:0]  sram_read;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : record_sram
      wire         encoder_access = read_valid & (encoder_sram == bank);
      wire         write_access = write_valid & (write_sram == bank);
      wire         fetch_access = fetch_valid & (fetch_sram == bank);
      wire         enable = encoder_access | write_access | fetch_access;
      wire         write_enable = write_access & ~encoder_access;
      wire [7:0]   address = encoder_access ? read_id[8:1] : write_access ? write_id[8:1] : fetch_address;
      // Only the low 96 bits of a record word carry data, the upper 32 are written as zeros
      /* verilator lint_off UNUSEDSIGNAL */
      wire [127:0] read_word;
      /* verilator lint_on UNUSEDSIGNAL */
      reg  [95:0]  pin;
      wire         pin_clk;

      always @* begin
        sram_read[bank] = enable & ~write_enable;
      end

      sram_256x128 memory (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (enable),
        .we      (write_enable),
        .addr    (address),
        .wdata   ({32'd0, write_record}),
        .rdata   (read_word)
      );

      // Register the read data at the macro's pins before any logic
      clock_gate gate (
        .clk         (clk),
        .enable      (pin_load[bank] | rst),
        .test_enable (scan_en),
        .gated_clk   (pin_clk)
      );

      always @(posedge pin_clk) begin
        pin <= read_word[95:0];
      end

      assign pin_data[96*bank +: 96] = pin;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      pin_load <= 4'd0;
    end else begin
      pin_load <= sram_read;
    end
  end

  // Encoder reads, three cycles from request to record
  reg                    encoder_pin_valid;
  reg  [1:0]             encoder_pin_sram;
  reg                    encoder_out_valid;
  reg  [1:0]             encoder_out_sram;
  wire                   read_record_clk;

  always @(posedge clk) begin
    if (rst) begin
      encoder_pin_valid <= 1'b0;
      encoder_out_valid <= 1'b0;
    end else begin
      encoder_pin_valid <= read_valid;
      encoder_out_valid <= encoder_pin_valid;
    end
    encoder_pin_sram <= encoder_sram;
    encoder_out_sram <= encoder_pin_sram;
  end

  clock_gate read_record_gate (
    .clk         (clk),
    .enable      (encoder_out_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (read_record_clk)
  );

  always @(posedge read_record_clk) begin
    read_record <= pin_data[96*encoder_out_sram +: 96];
  end

  // Report a set flushed once no entry or buffered record of it remains
  reg  [1:0]             remaining;

  always @* begin
    remaining[0] = |(entry_valid & ~tag_set) | (|(buffer_valid & ~buffer_set));
    remaining[1] = |(entry_valid & tag_set) | (|(buffer_valid & buffer_set));
  end

  wire [1:0] complete = flushing & ~remaining;
  wire [1:0] complete_pick = complete[0] ? 2'b01 : complete;
  wire [1:0] end_mask = {2{head_valid & head_end}} & {head_set, ~head_set};

  always @(posedge clk) begin
    if (rst) begin
      flushing <= 2'b00;
      flushed <= 1'b0;
      flushed_set <= 1'b0;
    end else begin
      flushing <= (flushing & ~complete_pick) | end_mask;
      flushed <= |complete;
      flushed_set <= ~complete[0];
    end
  end

endmodule
