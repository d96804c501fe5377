// Run reduction of sorted windows
module segment_reduce #(
  parameter LANES = 2
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  scan_en,
  input  wire                  window_valid,
  input  wire [8*LANES-1:0]    window_entry_valid,
  input  wire [72*LANES-1:0]   window_id,
  input  wire [320*LANES-1:0]  window_payload,
  input  wire                  window_end,
  input  wire                  window_set,
  output reg                   window_ready,
  output reg  [2*LANES-1:0]    update_valid,
  output reg  [18*LANES-1:0]   update_id,
  output reg  [192*LANES-1:0]  update_record,
  output reg                   update_end,
  output reg                   update_set,
  input  wire                  update_ready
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
  localparam CHUNK = 2 * LANES;
  localparam LEVELS = ceil_log2(CHUNK);
  localparam COUNT_BITS = ceil_log2(ENTRIES + 1);
  localparam SUM_BITS = ceil_log2(255 * ENTRIES + 1);
  localparam RECORD_BITS = COUNT_BITS + 4 * SUM_BITS + 24;

  integer position;
  integer index;

  // Pipeline advance, the whole pipeline holds while the output waits
  wire advance = ~((|update_valid) | update_end) | update_ready;

  // Window register, taken in four chunks of 2L entries
  reg                     held_valid;
  reg  [ENTRIES-1:0]      held_entry_valid;
  reg  [9*ENTRIES-1:0]    held_id;
  reg  [40*ENTRIES-1:0]   held_payload;
  reg                     held_end;
  reg                     held_set;
  reg  [1:0]              chunk;
  wire                    held_clk;

  wire window_load = window_valid & window_ready;

  clock_gate held_gate (
    .clk         (clk),
    .enable      (window_load | rst),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always @(posedge held_clk) begin
    held_entry_valid <= window_entry_valid;
    held_id <= window_id;
    held_payload <= window_payload;
    held_end <= window_end;
    held_set <= window_set;
  end

  // Select the chunk and its neighbouring entries
  reg  [CHUNK-1:0]        chunk_valid;
  reg  [9*CHUNK-1:0]      chunk_id;
  reg  [40*CHUNK-1:0]     chunk_payload;
  reg                     before_valid;
  reg  [8:0]              before_id;
  reg                     after_valid;
  reg  [8:0]              after_id;

  always @* begin
    chunk_valid = held_entry_valid[CHUNK-1:0];
    chunk_id = held_id[9*CHUNK-1:0];
    chunk_payload = held_payload[40*CHUNK-1:0];
    before_valid = 1'b0;
    before_id = 9'd0;
    after_valid = held_entry_valid[CHUNK];
    after_id = held_id[9*CHUNK +: 9];
    for (index = 1; index < 4; index = index + 1) begin
      if (chunk == index[1:0]) begin
        chunk_valid = held_entry_valid[CHUNK*index +: CHUNK];
        chunk_id = held_id[9*CHUNK*index +: 9*CHUNK];
        chunk_payload = held_payload[40*CHUNK*index +: 40*CHUNK];
        before_valid = 1'b1;
        before_id = held_id[9*(CHUNK*index-1) +: 9];
        after_valid = (index < 3) ? held_entry_valid[CHUNK*((index+1)%4)] : 1'b0;
        after_id = held_id[9*CHUNK*((index+1)%4) +: 9];
      end
    end
  end

  // Mark run starts and run ends inside the chunk
  reg  [CHUNK-1:0]        chunk_head;
  reg  [CHUNK-1:0]        chunk_run_end;

  always @* begin
    for (position = 0; position < CHUNK; position = position + 1) begin
      if (position == 0) begin
        chunk_head[position] = chunk_valid[position] & ~(before_valid & (before_id == chunk_id[8:0]));
      end else begin
        chunk_head[position] = chunk_valid[position] & (chunk_id[9*(position-1) +: 9] != chunk_id[9*position +: 9]);
      end
      if (position == CHUNK - 1) begin
        chunk_run_end[position] = chunk_valid[position] & ~(after_valid & (after_id == chunk_id[9*position +: 9]));
      end else begin
        chunk_run_end[position] = chunk_valid[position] &
                                  ~(chunk_valid[position+1] & (chunk_id[9*(position+1) +: 9] == chunk_id[9*position +: 9]));
      end
    end
  end

  // Issue one chunk a cycle, the window is done at its last valid chunk
  wire chunk_last = held_end | ~after_valid;
  wire issue = held_valid & advance;
  wire held_valid_next = window_load | (held_valid & ~(issue & chunk_last));

  always @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      window_ready <= 1'b0;
      chunk <= 2'd0;
    end else begin
      held_valid <= held_valid_next;
      window_ready <= ~held_valid_next;
      if (issue) begin
        chunk <= chunk_last ? 2'd0 : chunk + 2'd1;
      end
    end
  end

  // Chunk register
  reg                     first_valid;
  reg  [CHUNK-1:0]        first_head;
  reg  [CHUNK-1:0]        first_end;
  reg  [9*CHUNK-1:0]      first_id;
  reg  [40*CHUNK-1:0]     first_payload;
  reg                     first_marker;
  reg                     first_set;
  wire                    first_clk;

  clock_gate first_gate (
    .clk         (clk),
    .enable      (issue | rst),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else if (advance) begin
      first_valid <= held_valid;
    end
  end

  always @(posedge first_clk) begin
    first_head <= chunk_head;
    first_end <= chunk_run_end;
    first_id <= chunk_id;
    first_payload <= chunk_payload;
    first_marker <= held_end;
    first_set <= held_set;
  end

  // Expand each point into a partial record
  reg  [RECORD_BITS*CHUNK-1:0] point_record;

  always @* begin
    for (position = 0; position < CHUNK; position = position + 1) begin
      point_record[RECORD_BITS*position +: RECORD_BITS] = {
        ~first_payload[40*position+32 +: 8],
        ~first_payload[40*position+16 +: 8],
        first_payload[40*position+16 +: 8],
        {(SUM_BITS-8){1'b0}}, first_payload[40*position+24 +: 8],
        {(SUM_BITS-8){1'b0}}, first_payload[40*position+16 +: 8],
        {(SUM_BITS-8){1'b0}}, first_payload[40*position+8 +: 8],
        {(SUM_BITS-8){1'b0}}, first_payload[40*position +: 8],
        {{(COUNT_BITS-1){1'b0}}, 1'b1}
      };
    end
  end

  // Segmented scan, one distance a stage
  wire [LEVELS:0]                     level_valid;
  wire [CHUNK*(LEVELS+1)-1:0]         level_head;
  wire [CHUNK*(LEVELS+1)-1:0]         level_end;
  wire [9*CHUNK*(LEVELS+1)-1:0]       level_id;
  wire [RECORD_BITS*CHUNK*(LEVELS+1)-1:0] level_record;
  wire [LEVELS:0]                     level_marker;
  wire [LEVELS:0]                     level_set;

  assign level_valid[0] = first_valid;
  assign level_head[CHUNK-1:0] = first_head;
  assign level_end[CHUNK-1:0] = first_end;
  assign level_id[9*CHUNK-1:0] = first_id;
  assign level_record[RECORD_BITS*CHUNK-1:0] = point_record;
  assign level_marker[0] = first_marker;
  assign level_set[0] = first_set;

  genvar level;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : scan
      segment_scan_stage #(
        .CHUNK      (CHUNK),
        .DISTANCE   (1 << level),
        .COUNT_BITS (COUNT_BITS),
        .SUM_BITS   (SUM_BITS)
      ) stage (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .advance    (advance),
        .in_valid   (level_valid[level]),
        .in_head    (level_head[CHUNK*level +: CHUNK]),
        .in_end     (level_end[CHUNK*level +: CHUNK]),
        .in_id      (level_id[9*CHUNK*level +: 9*CHUNK]),
        .in_record  (level_record[RECORD_BITS*CHUNK*level +: RECORD_BITS*CHUNK]),
        .in_marker  (level_marker[level]),
        .in_set     (level_set[level]),
        .out_valid  (level_valid[level+1]),
        .out_head   (level_head[CHUNK*(level+1) +: CHUNK]),
        .out_end    (level_end[CHUNK*(level+1) +: CHUNK]),
        .out_id     (level_id[9*CHUNK*(level+1) +: 9*CHUNK]),
        .out_record (level_record[RECORD_BITS*CHUNK*(level+1) +: RECORD_BITS*CHUNK]),
        .out_marker (level_marker[level+1]),
        .out_set    (level_set[level+1])
      );
    end
  endgenerate

  wire                         last_valid = level_valid[LEVELS];
  wire [CHUNK-1:0]             last_head = level_head[CHUNK*LEVELS +: CHUNK];
  wire [CHUNK-1:0]             last_end = level_end[CHUNK*LEVELS +: CHUNK];
  wire [9*CHUNK-1:0]           last_id = level_id[9*CHUNK*LEVELS +: 9*CHUNK];
  wire [RECORD_BITS*CHUNK-1:0] last_record = level_record[RECORD_BITS*CHUNK*LEVELS +: RECORD_BITS*CHUNK];
  wire                         last_marker = level_marker[LEVELS];
  wire                         last_set = level_set[LEVELS];

  // Add the run carried over from the previous chunk
  reg  [RECORD_BITS-1:0]       carry;
  wire [RECORD_BITS*CHUNK-1:0] total;

  genvar slot;
  generate
    for (slot = 0; slot < CHUNK; slot = slot + 1) begin : join_carry
      wire [RECORD_BITS-1:0] merged;

      partial_merge #(
        .COUNT_BITS (COUNT_BITS),
        .SUM_BITS   (SUM_BITS)
      ) merge (
        .left   (carry),
        .right  (last_record[RECORD_BITS*slot +: RECORD_BITS]),
        .merged (merged)
      );

      assign total[RECORD_BITS*slot +: RECORD_BITS] = last_head[slot] ? last_record[RECORD_BITS*slot +: RECORD_BITS] : merged;
    end
  endgenerate

  // The carry is used only when the next chunk starts inside the same run
  wire last_clk;

  clock_gate last_gate (
    .clk         (clk),
    .enable      ((advance & last_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always @(posedge last_clk) begin
    carry <= total[RECORD_BITS*(CHUNK-1) +: RECORD_BITS];
    update_id <= last_id;
    update_set <= last_set;
    for (position = 0; position < CHUNK; position = position + 1) begin
      update_record[96*position +: 96] <= {
        total[RECORD_BITS*position+COUNT_BITS+4*SUM_BITS +: 24],
        {(16-SUM_BITS){1'b0}}, total[RECORD_BITS*position+COUNT_BITS+3*SUM_BITS +: SUM_BITS],
        {(16-SUM_BITS){1'b0}}, total[RECORD_BITS*position+COUNT_BITS+2*SUM_BITS +: SUM_BITS],
        {(16-SUM_BITS){1'b0}}, total[RECORD_BITS*position+COUNT_BITS+SUM_BITS +: SUM_BITS],
        {(16-SUM_BITS){1'b0}}, total[RECORD_BITS*position+COUNT_BITS +: SUM_BITS],
        {(8-COUNT_BITS){1'b0}}, total[RECORD_BITS*position +: COUNT_BITS]
      };
    end
  end

  // Present the updates of the runs that end in this chunk
  always @(posedge clk) begin
    if (rst) begin
      update_valid <= {CHUNK{1'b0}};
      update_end <= 1'b0;
    end else if (advance) begin
      update_valid <= last_valid ? last_end : {CHUNK{1'b0}};
      update_end <= last_valid & last_marker;
    end
  end

endmodule
