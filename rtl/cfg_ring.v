// Configuration ring
module cfg_ring (
  input  wire          ring_clk,
  input  wire          ring_rst,
  input  wire          ring_rst_early,
  input  wire          scan_en,
  input  wire          ring_sin,
  input  wire          ring_shift,
  input  wire          ring_update,
  output reg           ring_sout,
  output reg           ring_busy,
  output wire [1967:0] ring_fields,
  output reg           ring_request,
  input  wire          core_acknowledge
);

  localparam BITS = 1968;
  localparam SEGMENTS = 16;
  localparam SEGMENT_BITS = BITS / SEGMENTS;

  wire            acknowledge_seen;
  wire            in_reset;
  wire            take_shift;
  wire            take_update;
  wire            segment_enable;
  wire [BITS-1:0] shifted;

  sync_2ff #(
    .WIDTH (1)
  ) acknowledge_sync (
    .clk (ring_clk),
    .d   (core_acknowledge),
    .q   (acknowledge_seen)
  );

  // Accept controls only when idle and out of reset
  assign in_reset = ring_rst | ring_rst_early;
  assign take_shift = ring_shift & ~ring_busy & ~in_reset;
  assign take_update = ring_update & ~ring_busy & ~in_reset;

  // Shift the field registers
  assign shifted = {ring_sin, ring_fields[BITS-1:1]};
  assign segment_enable = take_shift | ring_rst;

  genvar segment;
  generate
    for (segment = 0; segment < SEGMENTS; segment = segment + 1) begin : ring_segment
      wire                    segment_clk;
      reg  [SEGMENT_BITS-1:0] bits;

      clock_gate gate (
        .clk         (ring_clk),
        .enable      (segment_enable),
        .test_enable (scan_en),
        .gated_clk   (segment_clk)
      );

      always @(posedge segment_clk) begin
        if (ring_rst) begin
          bits <= {SEGMENT_BITS{1'b0}};
        end else begin
          bits <= shifted[segment*SEGMENT_BITS +: SEGMENT_BITS];
        end
      end

      assign ring_fields[segment*SEGMENT_BITS +: SEGMENT_BITS] = bits;
    end
  endgenerate

  // Drive the serial output
  always @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_sout <= 1'b0;
    end else if (take_shift) begin
      ring_sout <= ring_fields[0];
    end
  end

  // Raise and drop the update request
  // The request resets from the earlier synchronizer stage, so it falls one
  // ring cycle before the fields clear and the core never copies cleared fields.
  always @(posedge ring_clk) begin
    if (ring_rst_early) begin
      ring_request <= 1'b0;
    end else if (take_update) begin
      ring_request <= 1'b1;
    end else if (acknowledge_seen) begin
      ring_request <= 1'b0;
    end
  end

  // Hold busy until the acknowledge has fallen again
  always @(posedge ring_clk) begin
    if (ring_rst_early) begin
      ring_busy <= 1'b0;
    end else if (take_update) begin
      ring_busy <= 1'b1;
    end else if (!ring_request && !acknowledge_seen) begin
      ring_busy <= 1'b0;
    end
  end

endmodule
