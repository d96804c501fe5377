// Quantizer lane
module quant_lane (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        in_group,
  input  wire        in_valid,
  input  wire        in_last,
  input  wire [63:0] in_point,
  input  wire [15:0] origin_x,
  input  wire [15:0] origin_y,
  input  wire [15:0] origin_z,
  input  wire [15:0] recip_x,
  input  wire [15:0] recip_y,
  input  wire [15:0] recip_z,
  output reg         out_group,
  output reg         out_valid,
  output reg         out_outside,
  output reg         out_last,
  output reg  [24:0] out_key,
  output reg  [39:0] out_payload
);

  // Register the raw point only. The configuration copy changes at the edge
  // that takes a sector's first group, so stage 1 must not read it.
  reg        point_group;
  reg        point_valid;
  reg        point_last;
  reg [63:0] point;
  wire       point_clk;

  clock_gate point_gate (
    .clk         (clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      point_group <= 1'b0;
      point_valid <= 1'b0;
      point_last <= 1'b0;
    end else begin
      point_group <= in_group;
      point_valid <= in_valid;
      point_last <= in_last;
    end
  end

  always @(posedge point_clk) begin
    point <= in_point;
  end

  // Stage 2: offsets from the origin, times the low reciprocal bytes
  wire [16:0] offset_x = {point[15], point[15:0]} - {origin_x[15], origin_x};
  wire [16:0] offset_y = {point[31], point[31:16]} - {origin_y[15], origin_y};
  wire [16:0] offset_z = {point[47], point[47:32]} - {origin_z[15], origin_z};

  // The low byte of each partial product lies below the offset field
  /* verilator lint_off UNUSEDSIGNAL */
  wire [23:0] low_product_x = offset_x[15:0] * recip_x[7:0];
  wire [23:0] low_product_y = offset_y[15:0] * recip_y[7:0];
  wire [23:0] low_product_z = offset_z[15:0] * recip_z[7:0];
  /* verilator lint_on UNUSEDSIGNAL */

  reg        partial_group;
  reg        partial_valid;
  reg        partial_last;
  reg        negative_x;
  reg        negative_y;
  reg        negative_z;
  reg [15:0] magnitude_x;
  reg [15:0] magnitude_y;
  reg [15:0] magnitude_z;
  reg [15:0] low_x;
  reg [15:0] low_y;
  reg [15:0] low_z;
  reg [15:0] pass_through;
  wire       partial_clk;

  clock_gate partial_gate (
    .clk         (clk),
    .enable      (point_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      partial_group <= 1'b0;
      partial_valid <= 1'b0;
      partial_last <= 1'b0;
    end else begin
      partial_group <= point_group;
      partial_valid <= point_valid;
      partial_last <= point_last;
    end
  end

  always @(posedge partial_clk) begin
    negative_x <= offset_x[16];
    negative_y <= offset_y[16];
    negative_z <= offset_z[16];
    magnitude_x <= offset_x[15:0];
    magnitude_y <= offset_y[15:0];
    magnitude_z <= offset_z[15:0];
    low_x <= low_product_x[23:8];
    low_y <= low_product_y[23:8];
    low_z <= low_product_z[23:8];
    pass_through <= point[63:48];
  end

  // Stage 3: add the high partial products, check ranges, pack the key
  wire [23:0] high_x = magnitude_x * recip_x[15:8];
  wire [23:0] high_y = magnitude_y * recip_y[15:8];
  wire [23:0] high_z = magnitude_z * recip_z[15:8];

  wire [23:0] upper_x = {8'd0, low_x} + high_x;
  wire [23:0] upper_y = {8'd0, low_y} + high_y;
  wire [23:0] upper_z = {8'd0, low_z} + high_z;

  wire outside = negative_x | negative_y | negative_z | (|upper_x[23:18]) | (|upper_y[23:18]) | (|upper_z[23:13]);

  wire result_clk;

  clock_gate result_gate (
    .clk         (clk),
    .enable      (partial_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      out_group <= 1'b0;
      out_valid <= 1'b0;
      out_outside <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_group <= partial_group;
      out_valid <= partial_valid & ~outside;
      out_outside <= partial_valid & outside;
      out_last <= partial_last;
    end
  end

  always @(posedge result_clk) begin
    out_key <= {upper_x[17:8], upper_y[17:8], upper_z[12:8]};
    out_payload <= {pass_through, upper_z[7:0], upper_y[7:0], upper_x[7:0]};
  end

endmodule
