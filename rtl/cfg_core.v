// Core copy of the configuration
module cfg_core (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,
  input  wire [1967:0] ring_fields,
  input  wire          ring_request,
  output reg           core_acknowledge,
  input  wire          group_valid,
  input  wire          group_first,
  input  wire          encode_start,
  output wire [15:0]   origin_x,
  output wire [15:0]   origin_y,
  output wire [15:0]   origin_z,
  output wire [15:0]   recip_x,
  output wire [15:0]   recip_y,
  output wire [15:0]   recip_z,
  output wire [1279:0] weight,
  output wire [255:0]  bias,
  output wire [255:0]  scale,
  output wire [79:0]   shift
);

  localparam OUTPUTS = 16;
  localparam OUTPUT_BITS = 117;
  localparam SECTOR_BITS = 5;
  localparam MAX_IN_FLIGHT = 20;

  wire       request_seen;
  wire       sector_first;
  wire       serve;
  wire       holding_load;
  wire       encoder_load;
  wire       quantizer_clk;
  reg        load_pending;
  reg        holding_fresh;
  reg  [SECTOR_BITS-1:0] first_count;
  reg  [SECTOR_BITS-1:0] encode_count;
  reg  [SECTOR_BITS-1:0] noted_sector;
  wire [SECTOR_BITS-1:0] in_flight;
  reg  [95:0] quantizer_copy;

  sync_2ff #(
    .WIDTH (1)
  ) request_sync (
    .clk (clk),
    .d   (ring_request),
    .q   (request_seen)
  );

  // Serve a request at the first group of a sector
  assign sector_first = group_valid & group_first;
  assign serve = sector_first & request_seen & ~core_acknowledge & ~load_pending;

  // Load the encoder copy when the served sector starts encoding
  assign encoder_load = encode_start & load_pending & (encode_count == noted_sector);

  // Take the encoder fields into the holding registers once per request
  // The load depends only on the synchronized request and local state, never
  // on the point stream, and waits while an earlier update still needs the
  // holding registers for its encoder load.
  assign holding_load = request_seen & ~core_acknowledge & ~load_pending & ~holding_fresh;

  always @(posedge clk) begin
    if (rst) begin
      holding_fresh <= 1'b0;
    end else if (!request_seen) begin
      holding_fresh <= 1'b0;
    end else if (holding_load) begin
      holding_fresh <= 1'b1;
    end
  end

  // Raise and drop the acknowledge
  always @(posedge clk) begin
    if (rst) begin
      core_acknowledge <= 1'b0;
    end else if (serve) begin
      core_acknowledge <= 1'b1;
    end else if (!request_seen) begin
      core_acknowledge <= 1'b0;
    end
  end

  // Count sectors at both ends
  // At most 20 sectors lie between the quantizer and the encoder start: one
  // still leaving the input buffer, 17 end markers in lane 0's input queue or
  // quantizer, and two in the buffer sets. The counters wrap at 32, and the
  // assertion below holds the bound, which the difference can only cross
  // one step at a time.
  always @(posedge clk) begin
    if (rst) begin
      first_count <= {SECTOR_BITS{1'b0}};
    end else if (sector_first) begin
      first_count <= first_count + 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      encode_count <= {SECTOR_BITS{1'b0}};
    end else if (encode_start) begin
      encode_count <= encode_count + 1'b1;
    end
  end

  assign in_flight = first_count - encode_count;

  always @(posedge clk) begin
    if (!rst) begin
      assert (in_flight <= MAX_IN_FLIGHT);
    end
  end

  // Note the served sector until its encoder load
  always @(posedge clk) begin
    if (rst) begin
      load_pending <= 1'b0;
    end else if (serve) begin
      load_pending <= 1'b1;
    end else if (encoder_load) begin
      load_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      noted_sector <= {SECTOR_BITS{1'b0}};
    end else if (serve) begin
      noted_sector <= first_count;
    end
  end

  // Copy the quantizer fields
  clock_gate quantizer_gate (
    .clk         (clk),
    .enable      (serve | rst),
    .test_enable (scan_en),
    .gated_clk   (quantizer_clk)
  );

  always @(posedge quantizer_clk) begin
    if (rst) begin
      quantizer_copy <= 96'd0;
    end else begin
      quantizer_copy <= ring_fields[95:0];
    end
  end

  assign origin_x = quantizer_copy[15:0];
  assign origin_y = quantizer_copy[31:16];
  assign origin_z = quantizer_copy[47:32];
  assign recip_x = quantizer_copy[63:48];
  assign recip_y = quantizer_copy[79:64];
  assign recip_z = quantizer_copy[95:80];

  // Hold and copy the encoder fields, one gate pair for each layer output
  genvar index;
  generate
    for (index = 0; index < OUTPUTS; index = index + 1) begin : layer_output
      wire                   holding_clk;
      wire                   encoder_clk;
      wire [OUTPUT_BITS-1:0] from_ring;
      reg  [OUTPUT_BITS-1:0] holding;
      reg  [OUTPUT_BITS-1:0] encoder_copy;

      assign from_ring = {ring_fields[1888 + 5*index +: 5],
                          ring_fields[1632 + 16*index +: 16],
                          ring_fields[1376 + 16*index +: 16],
                          ring_fields[96 + 80*index +: 80]};

      clock_gate holding_gate (
        .clk         (clk),
        .enable      (holding_load | rst),
        .test_enable (scan_en),
        .gated_clk   (holding_clk)
      );

      always @(posedge holding_clk) begin
        if (rst) begin
          holding <= {OUTPUT_BITS{1'b0}};
        end else begin
          holding <= from_ring;
        end
      end

      clock_gate encoder_gate (
        .clk         (clk),
        .enable      (encoder_load | rst),
        .test_enable (scan_en),
        .gated_clk   (encoder_clk)
      );

      always @(posedge encoder_clk) begin
        if (rst) begin
          encoder_copy <= {OUTPUT_BITS{1'b0}};
        end else begin
          encoder_copy <= holding;
        end
      end

      assign weight[80*index +: 80] = encoder_copy[79:0];
      assign bias[16*index +: 16] = encoder_copy[95:80];
      assign scale[16*index +: 16] = encoder_copy[111:96];
      assign shift[5*index +: 5] = encoder_copy[116:112];
    end
  endgenerate

endmodule
