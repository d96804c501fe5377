// Voxel feature encoder
module encoder #(
  parameter LANES = 2
) (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,
  input  wire          encode_start,
  input  wire          encode_set,
  input  wire [9:0]    encode_voxels,
  output reg           encode_done,
  output reg           read_valid,
  output reg           read_set,
  output reg  [8:0]    read_id,
  input  wire [95:0]   read_record,
  output reg           feature_write,
  output reg           feature_set,
  output reg  [8:0]    feature_id,
  output wire [127:0]  feature_data,
  input  wire [1279:0] weight,
  input  wire [255:0]  bias,
  input  wire [255:0]  scale,
  input  wire [79:0]   shift
);

  localparam SLOTS = 2 * LANES;
  localparam GROUPS = (16 + SLOTS - 1) / SLOTS;
  localparam [31:0] GROUP_LIMIT = GROUPS - 1;
  localparam [2:0] LAST_GROUP = GROUP_LIMIT[2:0];

  genvar slot;
  genvar group;
  genvar index;

  // Sequence the sector's reads
  reg       active;
  reg [9:0] voxel_total;
  reg [9:0] reads_issued;
  reg [9:0] words_written;
  reg [2:0] read_wait;
  reg       shifted_valid;
  reg [2:0] shifted_group;

  wire read_fire = active & (reads_issued != voxel_total) & (read_wait == 3'd0);
  wire sector_finished = active & (words_written == voxel_total);
  wire word_complete = shifted_valid & (shifted_group == LAST_GROUP);

  always @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      voxel_total <= 10'd0;
      reads_issued <= 10'd0;
      read_wait <= 3'd0;
      read_valid <= 1'b0;
      read_set <= 1'b0;
      read_id <= 9'd0;
    end else if (encode_start) begin
      active <= 1'b1;
      voxel_total <= encode_voxels;
      reads_issued <= 10'd0;
      read_wait <= 3'd0;
      read_valid <= 1'b0;
      read_set <= encode_set;
    end else begin
      read_valid <= read_fire;
      if (read_fire) begin
        read_id <= reads_issued[8:0];
        reads_issued <= reads_issued + 10'd1;
        read_wait <= LAST_GROUP;
      end else if (read_wait != 3'd0) begin
        read_wait <= read_wait - 3'd1;
      end
      if (sector_finished) begin
        active <= 1'b0;
      end
    end
  end

  // Count written words and report the sector done
  always @(posedge clk) begin
    if (rst) begin
      words_written <= 10'd0;
      feature_write <= 1'b0;
      feature_set <= 1'b0;
      feature_id <= 9'd0;
      encode_done <= 1'b0;
    end else begin
      feature_write <= word_complete;
      encode_done <= sector_finished & ~encode_start;
      if (encode_start) begin
        words_written <= 10'd0;
        feature_set <= encode_set;
      end else if (word_complete) begin
        words_written <= words_written + 10'd1;
        feature_id <= words_written[8:0];
      end
    end
  end

  // Capture the record three cycles after its read
  reg [2:0] read_delay;
  reg       record_valid;
  reg       recip_valid;
  reg       pieces_valid;
  reg       means_valid;

  always @(posedge clk) begin
    if (rst) begin
      read_delay <= 3'd0;
      record_valid <= 1'b0;
      recip_valid <= 1'b0;
      pieces_valid <= 1'b0;
      means_valid <= 1'b0;
    end else begin
      read_delay <= {read_delay[1:0], read_valid};
      record_valid <= read_delay[2];
      recip_valid <= record_valid;
      pieces_valid <= recip_valid;
      means_valid <= pieces_valid;
    end
  end

  wire       record_clk;
  reg [95:0] record;

  clock_gate record_gate (
    .clk         (clk),
    .enable      (read_delay[2] | rst),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always @(posedge record_clk) begin
    record <= read_record;
  end

  // Look up the reciprocal of the count
  wire [16:0] count_recip;
  wire        recip_clk;
  reg  [16:0] recip;
  reg  [63:0] recip_sums;
  reg  [31:0] recip_extra;

  recip_table table_rom (
    .count (record[7:0]),
    .recip (count_recip)
  );

  clock_gate recip_gate (
    .clk         (clk),
    .enable      (record_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (recip_clk)
  );

  always @(posedge recip_clk) begin
    recip <= count_recip;
    recip_sums <= record[71:8];
    recip_extra <= {record[95:72], record[7:0]};
  end

  // Multiply each sum by the reciprocal in two halves
  wire         pieces_clk;
  wire [99:0]  low_next;
  wire [95:0]  high_next;
  reg  [99:0]  pieces_low;
  reg  [95:0]  pieces_high;
  reg  [31:0]  pieces_extra;

  generate
    for (index = 0; index < 4; index = index + 1) begin : mean_pieces
      wire [15:0] sum = recip_sums[16*index +: 16];
      assign low_next[25*index +: 25] = {9'd0, sum} * {16'd0, recip[8:0]};
      assign high_next[24*index +: 24] = {8'd0, sum} * {16'd0, recip[16:9]};
    end
  endgenerate

  clock_gate pieces_gate (
    .clk         (clk),
    .enable      (recip_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (pieces_clk)
  );

  always @(posedge pieces_clk) begin
    pieces_low <= low_next;
    pieces_high <= high_next;
    pieces_extra <= recip_extra;
  end

  // Round and saturate the means
  wire        means_clk;
  wire [31:0] means_next;
  reg  [31:0] means;
  reg  [31:0] means_extra;

  generate
    for (index = 0; index < 4; index = index + 1) begin : mean_round
      // The low 16 bits of the sum only carry into the mean
      /* verilator lint_off UNUSEDSIGNAL */
      wire [32:0] rounded = {8'd0, pieces_low[25*index +: 25]}
                          + {pieces_high[24*index +: 24], 9'd0}
                          + 33'd32768;
      /* verilator lint_on UNUSEDSIGNAL */
      assign means_next[8*index +: 8] = (|rounded[32:24]) ? 8'd255 : rounded[23:16];
    end
  endgenerate

  clock_gate means_gate (
    .clk         (clk),
    .enable      (pieces_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (means_clk)
  );

  always @(posedge means_clk) begin
    means <= means_next;
    means_extra <= pieces_extra;
  end

  // Form the ten centred features
  wire [7:0]  count = means_extra[7:0];
  wire [7:0]  max_oz = means_extra[15:8];
  wire [7:0]  min_oz = ~means_extra[23:16];
  wire [7:0]  min_lag = ~means_extra[31:24];
  wire [7:0]  mean_oz = means[23:16];
  // Clamp the spread at 0, which only an empty record could go below
  wire [7:0]  spread_oz = (max_oz > min_oz) ? max_oz - min_oz : 8'd0;
  wire [7:0]  peak_oz = (max_oz > mean_oz) ? max_oz - mean_oz : 8'd0;
  wire [79:0] values = {peak_oz, spread_oz, count, min_lag, min_oz, max_oz, means};
  wire        features_clk;
  reg  [79:0] features;

  clock_gate features_gate (
    .clk         (clk),
    .enable      (means_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (features_clk)
  );

  always @(posedge features_clk) begin
    features <= values ^ {10{8'h80}};
  end

  // Step through the output groups of each voxel
  reg                 issue_valid;
  reg [2:0]           issue_group;
  reg [3*SLOTS-1:0]   slot_group;

  always @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_group <= 3'd0;
      slot_group <= {SLOTS{3'd0}};
    end else begin
      if (means_valid) begin
        issue_valid <= 1'b1;
        issue_group <= 3'd0;
        slot_group <= {SLOTS{3'd0}};
      end else if (issue_valid) begin
        issue_valid <= (issue_group != LAST_GROUP);
        issue_group <= issue_group + 3'd1;
        slot_group <= {SLOTS{issue_group + 3'd1}};
      end
    end
  end

  // Select the weights, bias, scale and shift of each slot's output
  reg  [2:0]            operand_group;
  reg  [2:0]            partial_group;
  reg  [2:0]            scale_group;
  wire [80*SLOTS-1:0]   weights_next;
  wire [16*SLOTS-1:0]   bias_next;
  wire [16*SLOTS-1:0]   scale_next;
  wire [5*SLOTS-1:0]    shift_next;

  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : slot_select
      wire [80*GROUPS-1:0] weight_choices;
      wire [16*GROUPS-1:0] bias_choices;
      wire [16*GROUPS-1:0] scale_choices;
      wire [5*GROUPS-1:0]  shift_choices;

      for (group = 0; group < GROUPS; group = group + 1) begin : choice
        localparam OUTPUT = group * SLOTS + slot;
        if (OUTPUT < 16) begin : used
          assign weight_choices[80*group +: 80] = weight[80*OUTPUT +: 80];
          assign bias_choices[16*group +: 16] = bias[16*OUTPUT +: 16];
          assign scale_choices[16*group +: 16] = scale[16*OUTPUT +: 16];
          assign shift_choices[5*group +: 5] = shift[5*OUTPUT +: 5];
        end else begin : unused
          assign weight_choices[80*group +: 80] = 80'd0;
          assign bias_choices[16*group +: 16] = 16'd0;
          assign scale_choices[16*group +: 16] = 16'd0;
          assign shift_choices[5*group +: 5] = 5'd0;
        end
      end

      group_select #(.WIDTH(80), .GROUPS(GROUPS)) weight_select (
        .choices  (weight_choices),
        .group    (slot_group[3*slot +: 3]),
        .selected (weights_next[80*slot +: 80])
      );

      group_select #(.WIDTH(16), .GROUPS(GROUPS)) bias_select (
        .choices  (bias_choices),
        .group    (operand_group),
        .selected (bias_next[16*slot +: 16])
      );

      group_select #(.WIDTH(16), .GROUPS(GROUPS)) scale_select (
        .choices  (scale_choices),
        .group    (partial_group),
        .selected (scale_next[16*slot +: 16])
      );

      group_select #(.WIDTH(5), .GROUPS(GROUPS)) shift_select (
        .choices  (shift_choices),
        .group    (scale_group),
        .selected (shift_next[5*slot +: 5])
      );
    end
  endgenerate

  // Register the operands
  wire                operand_clk;
  reg                 operand_valid;
  reg [79:0]          operand_features;
  reg [80*SLOTS-1:0]  operand_weights;

  clock_gate operand_gate (
    .clk         (clk),
    .enable      (issue_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always @(posedge operand_clk) begin
    operand_features <= features;
    operand_weights <= weights_next;
  end

  // Multiply weights by features
  wire                 term_clk;
  wire [160*SLOTS-1:0] terms_next;
  reg                  term_valid;
  reg  [2:0]           term_group;
  reg  [160*SLOTS-1:0] terms;
  reg  [16*SLOTS-1:0]  term_bias;

  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : slot_terms
      for (index = 0; index < 10; index = index + 1) begin : term
        wire signed [7:0]  weight_value = operand_weights[80*slot + 8*index +: 8];
        wire signed [7:0]  feature_value = operand_features[8*index +: 8];
        wire signed [15:0] product = weight_value * feature_value;
        assign terms_next[160*slot + 16*index +: 16] = product;
      end
    end
  endgenerate

  clock_gate term_gate (
    .clk         (clk),
    .enable      (operand_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always @(posedge term_clk) begin
    terms <= terms_next;
    term_bias <= bias_next;
  end

  // Add the bias and the terms in two halves
  wire                partial_clk;
  wire [38*SLOTS-1:0] partials_next;
  reg                 partial_valid;
  reg  [38*SLOTS-1:0] partials;

  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : slot_partials
      wire [18:0] extended [0:9];
      wire [15:0] bias_value = term_bias[16*slot +: 16];

      for (index = 0; index < 10; index = index + 1) begin : extend
        wire [15:0] value = terms[160*slot + 16*index +: 16];
        assign extended[index] = {{3{value[15]}}, value};
      end

      assign partials_next[38*slot +: 19] = {{3{bias_value[15]}}, bias_value}
                                          + extended[0] + extended[1] + extended[2]
                                          + extended[3] + extended[4];
      assign partials_next[38*slot + 19 +: 19] = extended[5] + extended[6] + extended[7]
                                               + extended[8] + extended[9];
    end
  endgenerate

  clock_gate partial_gate (
    .clk         (clk),
    .enable      (term_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always @(posedge partial_clk) begin
    partials <= partials_next;
  end

  // Complete the accumulator
  wire                accumulator_clk;
  wire [19*SLOTS-1:0] accumulators_next;
  reg                 accumulator_valid;
  reg  [2:0]          accumulator_group;
  reg  [19*SLOTS-1:0] accumulators;
  reg  [16*SLOTS-1:0] accumulator_scale;

  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : slot_accumulate
      assign accumulators_next[19*slot +: 19] = partials[38*slot +: 19] + partials[38*slot + 19 +: 19];
    end
  endgenerate

  clock_gate accumulator_gate (
    .clk         (clk),
    .enable      (partial_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always @(posedge accumulator_clk) begin
    accumulators <= accumulators_next;
    accumulator_scale <= scale_next;
  end

  // Scale the accumulator in two halves
  wire                scale_clk;
  wire [52*SLOTS-1:0] scale_pieces_next;
  wire [SLOTS-1:0]    negative_next;
  reg                 scale_valid;
  reg  [52*SLOTS-1:0] scale_pieces;
  reg  [SLOTS-1:0]    scale_negative;

  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : slot_scale
      wire [17:0] magnitude = accumulators[19*slot +: 18];
      wire [15:0] factor = accumulator_scale[16*slot +: 16];
      assign scale_pieces_next[52*slot +: 26] = {8'd0, magnitude} * {18'd0, factor[7:0]};
      assign scale_pieces_next[52*slot + 26 +: 26] = {8'd0, magnitude} * {18'd0, factor[15:8]};
      assign negative_next[slot] = accumulators[19*slot + 18];
    end
  endgenerate

  clock_gate scale_gate (
    .clk         (clk),
    .enable      (accumulator_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  // A negative accumulator always ends as 0 after the ReLU, so only its sign is kept
  always @(posedge scale_clk) begin
    scale_pieces <= scale_pieces_next;
    scale_negative <= negative_next;
  end

  // Sum the scaled halves
  wire                scaled_clk;
  wire [34*SLOTS-1:0] scaled_next;
  reg                 scaled_valid;
  reg  [2:0]          scaled_group;
  reg  [34*SLOTS-1:0] scaled;
  reg  [5*SLOTS-1:0]  scaled_shift;
  reg  [SLOTS-1:0]    scaled_negative;

  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : slot_scaled
      assign scaled_next[34*slot +: 34] = {8'd0, scale_pieces[52*slot +: 26]}
                                        + {scale_pieces[52*slot + 26 +: 26], 8'd0};
    end
  endgenerate

  clock_gate scaled_gate (
    .clk         (clk),
    .enable      (scale_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  always @(posedge scaled_clk) begin
    scaled <= scaled_next;
    scaled_shift <= shift_next;
    scaled_negative <= scale_negative;
  end

  // Shift right and keep the guard and sticky bits
  wire                shifted_clk;
  wire [11*SLOTS-1:0] shifted_next;
  reg  [11*SLOTS-1:0] shifted;

  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : slot_shift
      wire [34:0] extended = {scaled[34*slot +: 34], 1'b0};
      wire [4:0]  amount = scaled_shift[5*slot +: 5];
      wire [34:0] moved = extended >> amount;
      wire [34:0] below = (35'd1 << amount) - 35'd1;
      wire        over = |moved[34:8];
      wire        sticky = |(extended & below);
      assign shifted_next[11*slot +: 11] = {scaled_negative[slot], over, sticky, moved[7:0]};
    end
  endgenerate

  clock_gate shifted_gate (
    .clk         (clk),
    .enable      (scaled_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (shifted_clk)
  );

  always @(posedge shifted_clk) begin
    shifted <= shifted_next;
  end

  // Round half to even, saturate and apply the ReLU
  wire [8*SLOTS-1:0] results;

  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : slot_round
      wire [10:0] fields = shifted[11*slot +: 11];
      wire        negative = fields[10];
      wire        over = fields[9];
      wire        sticky = fields[8];
      wire        guard = fields[0];
      wire [6:0]  floor_value = fields[7:1];
      wire        round_up = guard & (sticky | floor_value[0]);
      wire [7:0]  rounded = {1'b0, floor_value} + {7'd0, round_up};
      wire [6:0]  clipped = (over | rounded[7]) ? 7'd127 : rounded[6:0];
      assign results[8*slot +: 8] = negative ? 8'd0 : {1'b0, clipped};
    end
  endgenerate

  // Load each group's bytes into the feature word
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : word_group
      localparam FIRST = group * SLOTS;
      localparam COUNT = (16 - FIRST < SLOTS) ? 16 - FIRST : SLOTS;
      wire                 group_clk;
      reg  [8*COUNT-1:0]   bytes;

      clock_gate group_gate (
        .clk         (clk),
        .enable      ((shifted_valid & (shifted_group == group)) | rst),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always @(posedge group_clk) begin
        bytes <= results[8*COUNT-1:0];
      end

      assign feature_data[8*FIRST +: 8*COUNT] = bytes;
    end
  endgenerate

  // Move the group tags down the layer pipeline
  always @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_group <= 3'd0;
      term_valid <= 1'b0;
      term_group <= 3'd0;
      partial_valid <= 1'b0;
      partial_group <= 3'd0;
      accumulator_valid <= 1'b0;
      accumulator_group <= 3'd0;
      scale_valid <= 1'b0;
      scale_group <= 3'd0;
      scaled_valid <= 1'b0;
      scaled_group <= 3'd0;
      shifted_valid <= 1'b0;
      shifted_group <= 3'd0;
    end else begin
      operand_valid <= issue_valid;
      operand_group <= issue_group;
      term_valid <= operand_valid;
      term_group <= operand_group;
      partial_valid <= term_valid;
      partial_group <= term_group;
      accumulator_valid <= partial_valid;
      accumulator_group <= partial_group;
      scale_valid <= accumulator_valid;
      scale_group <= accumulator_group;
      scaled_valid <= scale_valid;
      scaled_group <= scale_group;
      shifted_valid <= scaled_valid;
      shifted_group <= scaled_group;
    end
  end

endmodule
