// Sector and buffer set control
module sector_ctrl (
  input  wire       clk,
  input  wire       rst,
  input  wire       sector_start,
  input  wire       sector_start_set,
  input  wire       sector_end,
  input  wire       sector_end_set,
  input  wire [9:0] sector_end_voxels,
  input  wire       flushed,
  input  wire       flushed_set,
  input  wire       encode_done,
  input  wire       released,
  output reg  [1:0] set_free,
  output reg        encode_start,
  output reg        encode_set,
  output reg  [9:0] encode_voxels,
  output reg        offer_valid,
  output reg        offer_set,
  output reg  [9:0] offer_voxels,
  output reg        sector_count,
  output reg        busy
);

  reg [1:0] filled;
  reg [1:0] flush_seen;
  reg [1:0] encoded;
  reg [9:0] voxels_even;
  reg [9:0] voxels_odd;
  reg       encoding;
  reg       encode_next;
  reg       offer_next;

  // Decode events into set masks
  wire [1:0] start_mask = {2{sector_start}} & {sector_start_set, ~sector_start_set};
  wire [1:0] end_mask = {2{sector_end}} & {sector_end_set, ~sector_end_set};
  wire [1:0] flush_mask = {2{flushed}} & {flushed_set, ~flushed_set};

  // Sectors alternate between the sets, so the next set to encode or offer is a toggle
  wire       encode_fire = filled[encode_next] & flush_seen[encode_next] & ~encoding;
  wire [1:0] encode_mask = {2{encode_fire}} & {encode_next, ~encode_next};
  wire [1:0] done_mask = {2{encode_done & encoding}} & {encode_set, ~encode_set};
  wire       offer_fire = encoded[offer_next] & ~offer_valid;
  wire       release_fire = released & offer_valid;
  wire [1:0] release_mask = {2{release_fire}} & {offer_set, ~offer_set};

  // Track free sets
  wire [1:0] set_free_next = (set_free & ~start_mask) | release_mask;

  always @(posedge clk) begin
    if (rst) begin
      set_free <= 2'b11;
      busy <= 1'b0;
    end else begin
      set_free <= set_free_next;
      busy <= ~&set_free_next;
    end
  end

  // Record sector ends and flushes
  always @(posedge clk) begin
    if (rst) begin
      filled <= 2'b00;
      flush_seen <= 2'b00;
    end else begin
      filled <= (filled & ~encode_mask) | end_mask;
      flush_seen <= (flush_seen & ~encode_mask) | flush_mask;
    end
  end

  // Keep the voxel count of each set
  always @(posedge clk) begin
    if (rst) begin
      voxels_even <= 10'd0;
      voxels_odd <= 10'd0;
    end else if (sector_end) begin
      if (sector_end_set) begin
        voxels_odd <= sector_end_voxels;
      end else begin
        voxels_even <= sector_end_voxels;
      end
    end
  end

  // Start the encoder in sector order
  always @(posedge clk) begin
    if (rst) begin
      encode_start <= 1'b0;
      encode_set <= 1'b0;
      encode_voxels <= 10'd0;
      encoding <= 1'b0;
      encode_next <= 1'b0;
    end else begin
      encode_start <= encode_fire;
      if (encode_fire) begin
        encode_set <= encode_next;
        encode_voxels <= encode_next ? voxels_odd : voxels_even;
        encode_next <= ~encode_next;
        encoding <= 1'b1;
      end else if (encode_done) begin
        encoding <= 1'b0;
      end
    end
  end

  // Mark encoded sectors
  always @(posedge clk) begin
    if (rst) begin
      encoded <= 2'b00;
    end else begin
      encoded <= (encoded & ~release_mask) | done_mask;
    end
  end

  // Offer in order, one sector at a time
  always @(posedge clk) begin
    if (rst) begin
      offer_valid <= 1'b0;
      offer_set <= 1'b0;
      offer_voxels <= 10'd0;
      offer_next <= 1'b0;
      sector_count <= 1'b0;
    end else begin
      sector_count <= release_fire;
      if (release_fire) begin
        offer_valid <= 1'b0;
        offer_next <= ~offer_next;
      end else if (offer_fire) begin
        offer_valid <= 1'b1;
        offer_set <= offer_next;
        offer_voxels <= offer_next ? voxels_odd : voxels_even;
      end
    end
  end

endmodule
