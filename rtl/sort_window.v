// Point window and sort
module sort_window #(
  parameter LANES = 2
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  scan_en,
  input  wire [LANES-1:0]      point_valid,
  input  wire [9*LANES-1:0]    point_id,
  input  wire [40*LANES-1:0]   point_payload,
  input  wire                  point_end,
  input  wire                  point_set,
  output reg                   point_ready,
  output wire                  window_valid,
  output reg  [8*LANES-1:0]    window_entry_valid,
  output wire [72*LANES-1:0]   window_id,
  output wire [320*LANES-1:0]  window_payload,
  output wire                  window_end,
  output wire                  window_set,
  input  wire                  window_ready
);

  function integer ceil_log2;
    input integer value;
    integer width;
    begin
      ceil_log2 = 0;
      for (width = 1; width < value; width = width * 2) begin
        ceil_log2 = ceil_log2 + 1;
      end
    end
  endfunction

  localparam ENTRIES = 8 * LANES;
  localparam LOG_SIZE = ceil_log2(ENTRIES);
  localparam LAYERS = LOG_SIZE * (LOG_SIZE + 1) / 2;
  localparam STAGES = (LAYERS + 1) / 2;
  localparam LANE_BITS = ceil_log2(LANES + 1);
  localparam [8:0] EMPTY_ID = 9'h1ff;

  integer lane;
  integer entry;
  integer step;

  // Transfers on the point link
  wire [LANES-1:0] taken = point_valid & {LANES{point_ready}};
  wire take = |taken;
  wire marker = point_ready & point_end;

  // Count the taken lanes below each lane
  reg  [LANE_BITS*LANES-1:0] lane_offset;
  reg  [LANE_BITS-1:0]       taken_count;

  always @* begin
    taken_count = {LANE_BITS{1'b0}};
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      lane_offset[LANE_BITS*lane +: LANE_BITS] = taken_count;
      taken_count = taken_count + {{(LANE_BITS-1){1'b0}}, taken[lane]};
    end
  end

  // The fill position is one-hot, so a lane's entry is the position moved by its offset
  reg  [ENTRIES-1:0]       fill_at;
  reg  [ENTRIES-1:0]       fill_valid;
  reg  [ENTRIES-1:0]       lane_hit;
  reg  [9*ENTRIES-1:0]     lane_id;
  reg  [40*ENTRIES-1:0]    lane_payload;
  reg  [LANES-1:0]         carry_hit;
  reg  [9*LANES-1:0]       carry_id;
  reg  [40*LANES-1:0]      carry_payload;
  reg                      lane_here;
  reg                      carry_here;

  always @* begin
    lane_hit = {ENTRIES{1'b0}};
    lane_id = {9*ENTRIES{1'b0}};
    lane_payload = {40*ENTRIES{1'b0}};
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        lane_here = 1'b0;
        for (step = 0; step <= lane && step <= entry; step = step + 1) begin
          lane_here = lane_here | ((lane_offset[LANE_BITS*lane +: LANE_BITS] == step[LANE_BITS-1:0]) & fill_at[entry-step]);
        end
        lane_here = lane_here & taken[lane];
        lane_hit[entry] = lane_hit[entry] | lane_here;
        lane_id[9*entry +: 9] = lane_id[9*entry +: 9] | ({9{lane_here}} & point_id[9*lane +: 9]);
        lane_payload[40*entry +: 40] = lane_payload[40*entry +: 40] | ({40{lane_here}} & point_payload[40*lane +: 40]);
      end
    end
  end

  // Only the first LANES-1 entries of the next window can receive a lane
  always @* begin
    carry_hit = {LANES{1'b0}};
    carry_id = {9*LANES{1'b0}};
    carry_payload = {40*LANES{1'b0}};
    for (entry = 0; entry < LANES - 1; entry = entry + 1) begin
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        carry_here = 1'b0;
        for (step = entry + 1; step <= lane; step = step + 1) begin
          carry_here = carry_here | ((lane_offset[LANE_BITS*lane +: LANE_BITS] == step[LANE_BITS-1:0]) & fill_at[ENTRIES+entry-step]);
        end
        carry_here = carry_here & taken[lane];
        carry_hit[entry] = carry_hit[entry] | carry_here;
        carry_id[9*entry +: 9] = carry_id[9*entry +: 9] | ({9{carry_here}} & point_id[9*lane +: 9]);
        carry_payload[40*entry +: 40] = carry_payload[40*entry +: 40] | ({40{carry_here}} & point_payload[40*lane +: 40]);
      end
    end
  end

  // Close the window when the taken lanes reach its end
  reg close_full;

  always @* begin
    close_full = 1'b0;
    for (step = 1; step <= LANES; step = step + 1) begin
      close_full = close_full | (fill_at[ENTRIES-step] & (taken_count >= step[LANE_BITS-1:0]));
    end
  end

  // Pipeline handshake, stage 0 holds the closed window
  reg  [STAGES:0]   stage_valid;
  reg  [STAGES+1:0] stage_accept;
  integer stage_index;

  always @* begin
    stage_accept[STAGES+1] = window_ready;
    for (stage_index = STAGES; stage_index >= 0; stage_index = stage_index - 1) begin
      stage_accept[stage_index] = ~stage_valid[stage_index] | stage_accept[stage_index+1];
    end
  end

  // Flush the open window and pass the marker
  reg  end_pending;
  wire open_entries = |fill_valid;
  wire emit_window = end_pending & open_entries & stage_accept[0];
  wire emit_end = end_pending & ~open_entries & stage_accept[0];
  wire window_load = close_full | emit_window | emit_end;

  // Move the fill position by the taken count, wrapping into the next window
  reg  [ENTRIES-1:0] fill_at_next;

  always @* begin
    fill_at_next = fill_at;
    if (emit_window) begin
      fill_at_next = {{(ENTRIES-1){1'b0}}, 1'b1};
    end else begin
      for (step = 1; step <= LANES; step = step + 1) begin
        if (taken_count == step[LANE_BITS-1:0]) begin
          fill_at_next = (fill_at << step) | (fill_at >> (ENTRIES - step));
        end
      end
    end
  end

  wire end_pending_next = marker | (end_pending & ~emit_end);
  wire window_valid_next = window_load | (stage_valid[0] & ~stage_accept[1]);

  // Hold the link while a marker is pending, or while a close could find stage 0 full
  reg  near_end_next;
  reg  near_end_after;
  integer last;

  always @* begin
    near_end_next = 1'b0;
    for (step = 0; step <= LANES; step = step + 1) begin
      near_end_after = 1'b0;
      for (last = 1; last <= LANES; last = last + 1) begin
        near_end_after = near_end_after | fill_at[(2 * ENTRIES - last - step) % ENTRIES];
      end
      if (taken_count == step[LANE_BITS-1:0]) begin
        near_end_next = near_end_after;
      end
    end
    if (emit_window) begin
      near_end_next = 1'b0;
    end
  end

  wire ready_next = ~end_pending_next & ~(near_end_next & window_valid_next);

  always @(posedge clk) begin
    if (rst) begin
      fill_at <= {{(ENTRIES-1){1'b0}}, 1'b1};
      end_pending <= 1'b0;
      point_ready <= 1'b0;
    end else begin
      fill_at <= fill_at_next;
      end_pending <= end_pending_next;
      point_ready <= ready_next;
    end
  end

  // Fill buffer, a ring written at the fill position, so lanes that pass the window's end need no extra select
  reg  [9*ENTRIES-1:0]   fill_id;
  reg  [40*ENTRIES-1:0]  fill_payload;
  reg                    fill_set;
  wire                   fill_clk;
  wire [ENTRIES-1:0]     ring_hit = lane_hit | {{(ENTRIES-LANES){1'b0}}, carry_hit};
  wire [9*ENTRIES-1:0]   ring_id = lane_id | {{(9*(ENTRIES-LANES)){1'b0}}, carry_id};
  wire [40*ENTRIES-1:0]  ring_payload = lane_payload | {{(40*(ENTRIES-LANES)){1'b0}}, carry_payload};

  clock_gate fill_gate (
    .clk         (clk),
    .enable      (take | rst),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always @(posedge fill_clk) begin
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
      if (ring_hit[entry]) begin
        fill_id[9*entry +: 9] <= ring_id[9*entry +: 9];
        fill_payload[40*entry +: 40] <= ring_payload[40*entry +: 40];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      fill_valid <= {ENTRIES{1'b0}};
    end else if (close_full | emit_window) begin
      fill_valid <= {{(ENTRIES-LANES){1'b0}}, carry_hit};
    end else begin
      fill_valid <= fill_valid | lane_hit;
    end
    if (take | marker) begin
      fill_set <= point_set;
    end
  end

  // Load stage 0 with the closed window or the marker
  reg  [9*ENTRIES-1:0]   window_id_0;
  reg  [40*ENTRIES-1:0]  window_payload_0;
  reg                    window_end_0;
  reg                    window_set_0;
  wire                   window_clk;

  clock_gate window_gate (
    .clk         (clk),
    .enable      (window_load | rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always @(posedge window_clk) begin
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
      if (lane_hit[entry]) begin
        window_id_0[9*entry +: 9] <= lane_id[9*entry +: 9];
      end else if (fill_valid[entry]) begin
        window_id_0[9*entry +: 9] <= fill_id[9*entry +: 9];
      end else begin
        window_id_0[9*entry +: 9] <= EMPTY_ID;
      end
      window_payload_0[40*entry +: 40] <= lane_hit[entry] ? lane_payload[40*entry +: 40] : fill_payload[40*entry +: 40];
    end
    window_end_0 <= emit_end;
    window_set_0 <= take ? point_set : fill_set;
  end

  // Sorting network, two layers a stage
  wire [9*ENTRIES*(STAGES+1)-1:0]   chain_id;
  wire [40*ENTRIES*(STAGES+1)-1:0]  chain_payload;
  wire [STAGES:0]                   chain_end;
  wire [STAGES:0]                   chain_set;
  wire [9*ENTRIES-1:0]              last_sorted_id;

  assign chain_id[9*ENTRIES-1:0] = window_id_0;
  assign chain_payload[40*ENTRIES-1:0] = window_payload_0;
  assign chain_end[0] = window_end_0;
  assign chain_set[0] = window_set_0;

  genvar stage;
  generate
    for (stage = 1; stage <= STAGES; stage = stage + 1) begin : pipe
      // Only the last stage's sorted IDs are used, to mark the valid entries
      /* verilator lint_off UNUSEDSIGNAL */
      wire [9*ENTRIES-1:0] sorted_id;
      /* verilator lint_on UNUSEDSIGNAL */

      sort_stage #(
        .ENTRIES     (ENTRIES),
        .LOG_SIZE    (LOG_SIZE),
        .FIRST_LAYER (2 * (stage - 1)),
        .LAYER_COUNT ((2 * stage <= LAYERS) ? 2 : 1)
      ) sorter (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .load        (stage_accept[stage] & stage_valid[stage-1]),
        .in_id       (chain_id[9*ENTRIES*(stage-1) +: 9*ENTRIES]),
        .in_payload  (chain_payload[40*ENTRIES*(stage-1) +: 40*ENTRIES]),
        .in_end      (chain_end[stage-1]),
        .in_set      (chain_set[stage-1]),
        .sorted_id   (sorted_id),
        .out_id      (chain_id[9*ENTRIES*stage +: 9*ENTRIES]),
        .out_payload (chain_payload[40*ENTRIES*stage +: 40*ENTRIES]),
        .out_end     (chain_end[stage]),
        .out_set     (chain_set[stage])
      );

      if (stage == STAGES) begin : last
        assign last_sorted_id = sorted_id;
      end
    end
  endgenerate

  // Advance the stage valid bits
  always @(posedge clk) begin
    if (rst) begin
      stage_valid <= {(STAGES+1){1'b0}};
    end else begin
      stage_valid[0] <= window_valid_next;
      for (stage_index = 1; stage_index <= STAGES; stage_index = stage_index + 1) begin
        if (stage_accept[stage_index]) begin
          stage_valid[stage_index] <= stage_valid[stage_index-1];
        end
      end
    end
  end

  // Drive the window link from the last stage
  assign window_valid = stage_valid[STAGES];

  always @(posedge clk) begin
    if (stage_accept[STAGES] && stage_valid[STAGES-1]) begin
      for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
        window_entry_valid[entry] <= ~&last_sorted_id[9*entry +: 9];
      end
    end
  end

  assign window_id = chain_id[9*ENTRIES*STAGES +: 9*ENTRIES];
  assign window_payload = chain_payload[40*ENTRIES*STAGES +: 40*ENTRIES];
  assign window_end = chain_end[STAGES];
  assign window_set = chain_set[STAGES];

endmodule
